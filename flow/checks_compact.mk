.PHONY: final-compact signoff-run-compact signoff-romblon-compact xcheck-compact scan-shift-compact scan-capture-compact \
  check-targets-compact check-floorplan-compact check-placed-compact check-views-compact clock-report-compact \
  mode-power-compact

# OWN CHECKS OF THE DERIVATIVE
# The derivative's function is revision 2's, so the four-state check runs
# on revision 2's RTL copy. The layout checks read its own final database,
# netlist, chains, settings and spare list. Each check writes into a
# folder of its own beside those of revisions 1 and 2.
xcheck-compact: $(ECO1)/sources.done
	python3 scripts/xcheck.py --design design_eco1.json --out build/xcheck_compact

scan-shift-compact: $(COMPACT_RESULTS)/6_final.odb
	python3 scripts/scan_shift.py --netlist $(COMPACT_RESULTS)/6_final.v --chains $(COMPACT_RESULTS)/scan_chains.txt \
	  --out build/scan_shift_compact

scan-capture-compact: $(COMPACT_RESULTS)/6_final.odb
	python3 scripts/scan_capture.py --netlist $(COMPACT_RESULTS)/6_final.v --chains $(COMPACT_RESULTS)/scan_chains.txt \
	  --out build/scan_capture_compact

check-targets-compact: $(COMPACT_RESULTS)/6_final.odb
	python3 scripts/check_targets.py $(COMPACT_RESULTS)/6_final.odb --variant compact

check-floorplan-compact: $(COMPACT_RESULTS)/3_1_global_place.odb
	python3 scripts/check_floorplan.py $(COMPACT_RESULTS) --variant compact

check-placed-compact: $(COMPACT_RESULTS)/3_place.odb
	python3 scripts/check_floorplan.py $(COMPACT_RESULTS) --variant compact --placed 3_place.odb --legalized

SIGNOFF_RUN_COMPACT ?= build/signoff-compact

check-views-compact: views-compact
	python3 scripts/check_views.py --views $(COMPACT_VIEWS) --signoff $(SIGNOFF_RUN_COMPACT)

# Clock latency and skew by region, and power and static drop of func and
# shift, in the derivative's reports folder under revision 1's names.
clock-report-compact: $(COMPACT_RESULTS)/6_final.odb
	$(call compact_stage,report_clock,6_3_report_clock)

mode-power-compact: $(COMPACT_RESULTS)/6_final.odb
	MODE=func $(call compact_stage,report_mode_power,6_4_power_func)
	MODE=shift $(call compact_stage,report_mode_power,6_5_power_shift)

# SIGN-OFF OF THE DERIVATIVE
# The layout is the shared flow run with the derivative's settings. Its
# synthesis is revision 2's netlist, which that run makes first if needed.
final-compact:
	$(MAKE) VARIANT=compact final

signoff-run-compact: $(COMPACT_RESULTS)/6_final.gds $(COMPACT_RESULTS)/1_2_yosys.v $(ECO1)/sources.done
	signoff run signoff/romblon_compact.toml -j 4 --out $(SIGNOFF_RUN_COMPACT)

signoff-romblon-compact: final-compact
	$(MAKE) -j3 views-compact
	$(MAKE) -k -j1 signoff-run-compact check-views-compact xcheck-compact scan-shift-compact scan-capture-compact \
	  check-targets-compact check-floorplan-compact check-placed-compact clock-report-compact mode-power-compact
