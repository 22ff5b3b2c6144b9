.PHONY: signoff-run-eco1 signoff-romblon-eco1 xcheck-eco1 scan-shift-eco1 scan-capture-eco1 check-targets-eco1 check-views-eco1

# OWN CHECKS OF REVISION 2
# Revision 2's RTL copy, its final database and netlist, its committed
# spare list and its own views. Each check writes into a folder of its
# own beside revision 1's.
xcheck-eco1: $(ECO1)/sources.done
	python3 scripts/xcheck.py --design design_eco1.json --out build/xcheck_eco1

# A metal-only change keeps the chains, so revision 1's description
# serves unless the change writes one of its own.
ECO1_CHAINS = $(firstword $(wildcard $(ECO1_RESULTS)/scan_chains.txt) build/flow/results/asap7/romblon/base/scan_chains.txt)

scan-shift-eco1: $(ECO1_RESULTS)/6_final.odb
	python3 scripts/scan_shift.py --netlist $(ECO1_RESULTS)/6_final.v --chains $(ECO1_CHAINS) --out build/scan_shift_eco1

scan-capture-eco1: $(ECO1_RESULTS)/6_final.odb
	python3 scripts/scan_capture.py --netlist $(ECO1_RESULTS)/6_final.v --chains $(ECO1_CHAINS) --out build/scan_capture_eco1

check-targets-eco1: $(ECO1_RESULTS)/6_final.odb
	python3 scripts/check_targets.py $(ECO1_RESULTS)/6_final.odb --spares views/romblon_eco1_spares.csv

SIGNOFF_RUN_ECO1 ?= build/signoff-eco1

check-views-eco1: views-eco1
	python3 scripts/check_views.py --views $(ECO1_VIEWS) --signoff $(SIGNOFF_RUN_ECO1)

# SIGN-OFF OF REVISION 2
signoff-run-eco1: $(ECO1_RESULTS)/6_final.gds $(ECO1_RESULTS)/1_2_yosys.v $(ECO1)/sources.done
	signoff run signoff/romblon_eco1.toml -j 4 --out $(SIGNOFF_RUN_ECO1)

signoff-romblon-eco1: $(ECO1_RESULTS)/6_final.gds
	$(MAKE) -j3 views-eco1
	$(MAKE) -k -j1 signoff-run-eco1 check-views-eco1 xcheck-eco1 scan-shift-eco1 scan-capture-eco1 check-targets-eco1
