.PHONY: final-rev2 views-eco1 update-views-eco1 signoff-run-eco1 signoff-romblon-eco1 xcheck-eco1 scan-shift-eco1 \
  scan-capture-eco1 check-targets-eco1 check-floorplan-eco1 check-placed-eco1 check-views-eco1 check-pins-eco1 \
  clock-report-eco1 mode-power-eco1

# OWN CHECKS OF REVISION 2
# Revision 2 is laid out from its RTL with VARIANT=rev2, which gives the
# shared stages revision 1's settings in revision 1's outline, and each
# check writes into a folder of its own beside those of the other levels.
# The metal-only stage of flow/eco1.mk is not part of this build.
REVISION2_RESULTS = build/flow/results/asap7/romblon/rev2
SIGNOFF_RUN_ECO1 ?= build/signoff-eco1

final-rev2:
	$(MAKE) VARIANT=rev2 final

views-eco1:
	$(MAKE) VARIANT=rev2 views

update-views-eco1:
	$(MAKE) VARIANT=rev2 update-views

xcheck-eco1: $(ECO1)/sources.done
	python3 scripts/xcheck.py --design design_eco1.json --out build/xcheck_eco1

scan-shift-eco1: $(REVISION2_RESULTS)/6_final.odb
	python3 scripts/scan_shift.py --netlist $(REVISION2_RESULTS)/6_final.v --chains $(REVISION2_RESULTS)/scan_chains.txt \
	  --out build/scan_shift_eco1

scan-capture-eco1: $(REVISION2_RESULTS)/6_final.odb
	python3 scripts/scan_capture.py --netlist $(REVISION2_RESULTS)/6_final.v --chains $(REVISION2_RESULTS)/scan_chains.txt \
	  --out build/scan_capture_eco1

check-targets-eco1: $(REVISION2_RESULTS)/6_final.odb
	python3 scripts/check_targets.py $(REVISION2_RESULTS)/6_final.odb --variant rev2

check-floorplan-eco1:
	$(MAKE) VARIANT=rev2 check-floorplan

check-placed-eco1:
	$(MAKE) VARIANT=rev2 check-placed

check-views-eco1: views-eco1
	python3 scripts/check_views.py --views build/views_eco1 --signoff $(SIGNOFF_RUN_ECO1)

# Revision 1's outline and pins, against its committed abstract
check-pins-eco1: views-eco1
	python3 scripts/check_pins.py views/romblon.lef build/views_eco1/romblon.lef

clock-report-eco1:
	$(MAKE) VARIANT=rev2 clock-report

mode-power-eco1:
	$(MAKE) VARIANT=rev2 mode-power

# SIGN-OFF OF REVISION 2
signoff-run-eco1: $(REVISION2_RESULTS)/6_final.gds $(REVISION2_RESULTS)/1_2_yosys.v $(ECO1)/sources.done
	signoff run signoff/romblon_eco1.toml -j 4 --out $(SIGNOFF_RUN_ECO1)

signoff-romblon-eco1: final-rev2
	$(MAKE) -j3 VARIANT=rev2 views
	$(MAKE) -k -j1 signoff-run-eco1 check-views-eco1 check-pins-eco1 xcheck-eco1 scan-shift-eco1 scan-capture-eco1 \
	  check-targets-eco1 check-floorplan-eco1 check-placed-eco1 clock-report-eco1 mode-power-eco1
