.PHONY: final-1g2 views-1g2 signoff-run-1g2 signoff-romblon-1g2 xcheck-1g2 scan-shift-1g2 scan-capture-1g2 \
  check-targets-1g2 check-floorplan-1g2 check-placed-1g2 check-views-1g2 check-pins-1g2 clock-report-1g2 mode-power-1g2

# OWN CHECKS OF THE SPEED GRADE
# The shared stages and checks run with VARIANT=1g2, which gives them the
# speed grade's settings, constraints and results, and each check writes
# into a folder of its own beside those of the other levels.
SPEED_GRADE_RESULTS = build/flow/results/asap7/romblon/1g2
SIGNOFF_RUN_1G2 ?= build/signoff-1g2

final-1g2:
	$(MAKE) VARIANT=1g2 final

views-1g2:
	$(MAKE) VARIANT=1g2 views

xcheck-1g2: $(SPEED_GRADE_SOURCES)
	python3 scripts/xcheck.py --design design_1g2.json --out build/xcheck_1g2

scan-shift-1g2: $(SPEED_GRADE_RESULTS)/6_final.odb
	python3 scripts/scan_shift.py --netlist $(SPEED_GRADE_RESULTS)/6_final.v --chains $(SPEED_GRADE_RESULTS)/scan_chains.txt \
	  --out build/scan_shift_1g2

scan-capture-1g2: $(SPEED_GRADE_RESULTS)/6_final.odb
	python3 scripts/scan_capture.py --netlist $(SPEED_GRADE_RESULTS)/6_final.v --chains $(SPEED_GRADE_RESULTS)/scan_chains.txt \
	  --out build/scan_capture_1g2

check-targets-1g2: $(SPEED_GRADE_RESULTS)/6_final.odb
	python3 scripts/check_targets.py $(SPEED_GRADE_RESULTS)/6_final.odb --variant 1g2

check-floorplan-1g2:
	$(MAKE) VARIANT=1g2 check-floorplan

check-placed-1g2:
	$(MAKE) VARIANT=1g2 check-placed

check-views-1g2: views-1g2
	python3 scripts/check_views.py --views build/views_1g2 --signoff $(SIGNOFF_RUN_1G2)

# Revision 2's outline and pins, against its committed abstract
check-pins-1g2: views-1g2
	python3 scripts/check_pins.py views/romblon_eco1.lef build/views_1g2/romblon.lef

clock-report-1g2:
	$(MAKE) VARIANT=1g2 clock-report

mode-power-1g2:
	$(MAKE) VARIANT=1g2 mode-power

# SIGN-OFF OF THE SPEED GRADE
signoff-run-1g2: $(SPEED_GRADE_RESULTS)/6_final.gds $(SPEED_GRADE_RESULTS)/1_2_yosys.v $(SPEED_GRADE_SOURCES)
	signoff run signoff/romblon_1g2.toml -j 3 --out $(SIGNOFF_RUN_1G2)

signoff-romblon-1g2: final-1g2
	$(MAKE) -j3 VARIANT=1g2 views
	$(MAKE) -k -j1 signoff-run-1g2 check-views-1g2 check-pins-1g2 xcheck-1g2 scan-shift-1g2 scan-capture-1g2 \
	  check-targets-1g2 check-floorplan-1g2 check-placed-1g2 clock-report-1g2 mode-power-1g2
