.PHONY: signoff signoff-run xcheck scan-shift check-targets

# OWN CHECKS
xcheck:
	python3 scripts/xcheck.py

scan-shift: $(RESULTS)/6_final.odb
	python3 scripts/scan_shift.py

check-targets: $(RESULTS)/6_final.odb
	python3 scripts/check_targets.py $(RESULTS)/6_final.odb

# SIGN-OFF
# From a clean checkout to the GDS, then the sign-off command and our own
# checks. Each check runs to its end whichever fails, and the target
# fails if any of them did.
signoff-run: final
	signoff run signoff/romblon.toml -j 8 --out build/signoff

signoff: final
	$(MAKE) -k signoff-run xcheck scan-shift check-targets
