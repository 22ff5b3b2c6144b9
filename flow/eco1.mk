.PHONY: eco1-sources eco1-bench eco1-synth

# REVISION 2 SOURCES
# The released RTL and bench stay as they are. Revision 2's sources are
# copies under build/eco1 with the patches of eco/eco1 applied.
ECO1 = build/eco1
ECO1_PATCHES = eco/eco1/rtl.patch $(wildcard eco/eco1/tb.patch)

$(eval $(call stamp,eco1_sources,$(wildcard rtl/*.sv) tb/romblon_tb.sv $(ECO1_PATCHES)))

$(ECO1)/sources.done: $(STAMPS)/eco1_sources.sha
	rm -rf $(ECO1)/rtl $(ECO1)/tb
	mkdir -p $(ECO1)/tb
	cp -r rtl $(ECO1)/rtl
	cp tb/romblon_tb.sv $(ECO1)/tb/
	for patch in $(ECO1_PATCHES); do patch -s -d $(ECO1) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

eco1-sources: $(ECO1)/sources.done

eco1-bench: $(ECO1)/sources.done
	signoff run signoff/romblon_eco1.toml -j $(SIGNOFF_THREADS) --only lock,design,bench,coverage,mutants --out build/signoff-eco1-bench

# REVISION 2 SYNTHESIS
# The patched RTL through the same synthesis, into the eco1 results. The
# netlist is the reference of the equivalence check and is not placed.
ECO1_RESULTS = build/flow/results/asap7/romblon/eco1
ECO1_SYNTH_ORFS = $(subst FLOW_VARIANT=$(VARIANT),FLOW_VARIANT=eco1,$(ORFS)) \
  VERILOG_FILES='$(addprefix $(CURDIR)/$(ECO1)/rtl/,$(notdir $(wildcard rtl/*.sv)))'

$(ECO1_RESULTS)/1_2_yosys.v: $(ECO1)/sources.done flow/config.mk
	$(ECO1_SYNTH_ORFS) clean_synth
	$(ECO1_SYNTH_ORFS) synth

eco1-synth: $(ECO1_RESULTS)/1_2_yosys.v
