.PHONY: signoff signoff-romblon signoff-run xcheck scan-shift scan-capture check-targets clock-report clock-report-cts mode-power check-views

# OWN CHECKS
xcheck:
	python3 scripts/xcheck.py

scan-shift: $(RESULTS)/6_final.odb
	python3 scripts/scan_shift.py

scan-capture: $(RESULTS)/6_final.odb
	python3 scripts/scan_capture.py

check-targets: $(RESULTS)/6_final.odb
	python3 scripts/check_targets.py $(RESULTS)/6_final.odb

# The hand-off views read back as a top level reads them, against the
# flat block and against the port slacks of the last sign-off run.
SIGNOFF_RUN ?= build/signoff

check-views: views
	python3 scripts/check_views.py --signoff $(SIGNOFF_RUN)

# Clock latency and skew per clock, corner and region of the final layout,
# in the reports folder as 6_clock_latency.txt.
clock-report: $(RESULTS)/6_final.odb
	$(call stage,report_clock,6_3_report_clock)

# Power and static drop of func and shift by one method, in the reports
# folder as 6_power_func.txt and 6_power_shift.txt.
mode-power: $(RESULTS)/6_final.odb
	MODE=func $(call stage,report_mode_power,6_4_power_func)
	MODE=shift $(call stage,report_mode_power,6_5_power_shift)

# The same report on the tree stage's database, with wires estimated from
# placement, as 4_clock_latency.txt.
clock-report-cts: $(RESULTS)/4_cts.odb
	INPUT=4_cts $(call stage,report_clock,4_4_report_clock)

# SIGN-OFF
# From a clean checkout to the GDS and the hand-off views of every level:
# the synthesis of the patched RTL and the speed grade's sources first,
# then revision 1's flow and the derivative's side by side, revision 2's
# flow beside the speed grade's, and the unit benches, each level's
# sign-off run and our own checks, the four levels side by side. Each
# check runs to its end whichever fails, and the target fails if any of
# them did.
# The four levels' runs share the machine, at 4, 4, 4 and 3 jobs.
signoff-run: final
	signoff run signoff/romblon.toml -j 4 --out build/signoff

# The view sessions are independent, so three run at a time.
signoff-romblon: final
	$(MAKE) -j3 views
	$(MAKE) -k -j1 signoff-run check-views xcheck scan-shift scan-capture check-targets clock-report mode-power

signoff:
	$(MAKE) eco1-synth 1g2-sources
	$(MAKE) -j2 final final-compact
	$(MAKE) -j2 final-rev2 final-1g2
	$(MAKE) -k -j4 unit-bench signoff-romblon signoff-romblon-eco1 signoff-romblon-compact signoff-romblon-1g2

# Two builds of one commit, file by file: the databases from placement on,
# the final netlist, DEF, SPEF and GDS, and every view. OTHER names the
# other build folder.
.PHONY: compare-builds
compare-builds:
	python3 scripts/compare_builds.py build $(OTHER) --variant $(VARIANT)
