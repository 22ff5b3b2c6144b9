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

# METAL-ONLY STAGE
# Revision 2's layout is release 1.1's routed database with spare cells
# reconnected and only the changed nets routed again. The global router
# runs on a scratch database from the patched DEF, where every other net
# is special wiring, so that only the changed nets get guides. Synthesis
# of the patched RTL writes into the same result folder, so eco1-clean
# removes only this stage's files.
.PHONY: eco1 eco1-clean eco1-keep eco1-compare eco1-cones

ECO1_BASE = build/flow/results/asap7/romblon/base
ECO1_RESULTS = build/flow/results/asap7/romblon/eco1
ECO1_REPORTS = build/flow/reports/asap7/romblon/eco1
ECO1_ORFS = $(ORFS) FLOW_VARIANT=eco1
eco1_stage = $(ECO1_ORFS) run RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=$(2)
ECO1_MODES = func mbist shift

$(eval $(call stamp,eco1_scratch,scripts/eco1_scratch.py))
$(eval $(call stamp,eco1_splice,scripts/eco1_splice.py))

$(ECO1_RESULTS)/6_1_patch.odb $(ECO1_RESULTS)/6_1_patch.def &: $(ECO1_BASE)/6_final.odb $(call script,eco1_patch) \
  $(call script,load) $(call script,checks)
	$(call eco1_stage,flow/scripts/eco1_patch.tcl,6_1_patch)

$(ECO1_RESULTS)/6_2_scratch.odb: $(ECO1_RESULTS)/6_1_patch.def $(STAMPS)/eco1_scratch.sha
	$(call eco1_stage,scripts/eco1_scratch.py,6_2_scratch)

$(ECO1_RESULTS)/eco1_guides.txt: $(ECO1_RESULTS)/6_2_scratch.odb $(call script,eco1_guides)
	$(call eco1_stage,flow/scripts/eco1_guides.tcl,6_3_guides)

# The detailed router does not check corner spacing against special
# wiring, so it works on a copy of the patched database where every net
# keeps its wire and only the changed nets have guides. It routes those
# alone, and the splice copies their wires into the patched database.
$(ECO1_RESULTS)/6_4_route.odb: $(ECO1_RESULTS)/eco1_guides.txt $(ECO1_RESULTS)/6_1_patch.odb $(call script,eco1_route)
	$(call eco1_stage,flow/scripts/eco1_route.tcl,6_4_route)

$(ECO1_RESULTS)/6_5_splice.odb: $(ECO1_RESULTS)/6_4_route.odb $(ECO1_RESULTS)/6_1_patch.odb $(ECO1_BASE)/6_final.odb \
  $(STAMPS)/eco1_splice.sha
	$(call eco1_stage,scripts/eco1_splice.py,6_5_splice)

$(ECO1_RESULTS)/6_final.odb $(ECO1_RESULTS)/6_final.def $(ECO1_RESULTS)/6_final.v $(ECO1_RESULTS)/6_final.spef &: \
  $(ECO1_RESULTS)/6_5_splice.odb $(call script,eco1_final)
	$(call eco1_stage,flow/scripts/eco1_final.tcl,6_6_final)

$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/6_final.odb
	$(ECO1_ORFS) do-gds

# CHECKS AND REPORT
# Every net outside the change must keep its connections and wires, and
# every cell its place, as the DEF text shows. Only metal and via masks
# may change.
$(ECO1_REPORTS)/eco1_def_check.txt: $(ECO1_RESULTS)/6_final.odb $(ECO1_BASE)/6_final.odb scripts/eco1_check_def.py
	@mkdir -p $(ECO1_REPORTS)
	python3 scripts/eco1_check_def.py $(ECO1_BASE)/6_final.def $(ECO1_RESULTS)/6_final.def $(ECO1_RESULTS)/eco1_nets.txt > $@.new \
	  || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

$(ECO1_REPORTS)/eco1_gds_layers.txt: $(ECO1_RESULTS)/6_final.gds $(ECO1_BASE)/6_final.gds scripts/compare_gds_layers.py
	@mkdir -p $(ECO1_REPORTS)
	$(PYTHON_EXE) scripts/compare_gds_layers.py $(ECO1_BASE)/6_final.gds $(ECO1_RESULTS)/6_final.gds \
	  --layers $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

# The router's own check in the box around the changed nets, on both
# databases, must find the same markers.
$(ECO1_REPORTS)/eco1_drc_eco1.txt: $(ECO1_RESULTS)/6_final.odb $(call script,eco1_drc)
	LABEL=eco1 INPUT=6_final $(call eco1_stage,flow/scripts/eco1_drc.tcl,6_7_drc_eco1)

$(ECO1_REPORTS)/eco1_drc_base.txt: $(ECO1_REPORTS)/eco1_drc_eco1.txt $(ECO1_BASE)/6_final.odb
	LABEL=base INPUT=../base/6_final $(call eco1_stage,flow/scripts/eco1_drc.tcl,6_7_drc_base)

$(ECO1_REPORTS)/eco1_drc.txt: $(ECO1_REPORTS)/eco1_drc_base.txt $(ECO1_REPORTS)/eco1_drc_eco1.txt
	diff $^ > $@.new || { cat $@.new; echo "FAIL: the markers around the changed nets differ from the release's"; exit 1; }
	echo "same $$(grep -c '^violation type' $<) markers as the release in the box $$(cat $(ECO1_REPORTS)/eco1_drc_box.txt) (dbu)" > $@
	rm $@.new
	cat $@

# Both databases are timed by one script in each mode.
$(ECO1_REPORTS)/eco1_timing_base_%.txt: $(ECO1_BASE)/6_final.odb $(call script,eco1_timing) $(STAMPS)/constraints.sha
	MODE=$* INPUT=../base/6_final LABEL=base $(call eco1_stage,flow/scripts/eco1_timing.tcl,6_7_timing_base_$*)

$(ECO1_REPORTS)/eco1_timing_eco1_%.txt: $(ECO1_RESULTS)/6_final.odb $(call script,eco1_timing) $(STAMPS)/constraints.sha
	MODE=$* INPUT=6_final LABEL=eco1 $(call eco1_stage,flow/scripts/eco1_timing.tcl,6_8_timing_eco1_$*)

$(ECO1_REPORTS)/eco1_report.txt: $(ECO1_REPORTS)/eco1_def_check.txt $(ECO1_REPORTS)/eco1_gds_layers.txt $(ECO1_REPORTS)/eco1_drc.txt \
  $(foreach label,base eco1,$(foreach mode,$(ECO1_MODES),$(ECO1_REPORTS)/eco1_timing_$(label)_$(mode).txt)) scripts/eco1_report.py
	python3 scripts/eco1_report.py $(ECO1_RESULTS) $(ECO1_REPORTS) $@

eco1: $(ECO1_RESULTS)/6_final.gds $(ECO1_REPORTS)/eco1_report.txt

ECO1_OUTPUTS = 6_1_patch.odb 6_1_patch.def 6_2_scratch.odb eco1_guides.txt 6_4_route.odb 6_5_splice.odb \
  6_final.odb 6_final.def 6_final.v 6_final.spef 6_1_merged.gds 6_final.gds eco1_nets.txt eco1_spares.txt

eco1-clean:
	rm -f $(addprefix $(ECO1_RESULTS)/,$(ECO1_OUTPUTS) eco1_synth_flat.v) $(ECO1_REPORTS)/eco1_*

# CHANGED CONES
# The next-state cones of the three changed registers, cut at register
# and macro outputs and ports, from the synthesized patched RTL and from
# the layout's netlist, proved equal by SAT. Synthesis of the patched RTL
# is another target's. The whole netlist is sign-off's equiv check.
ECO1_CONE_REGISTERS = 'u_stream_in/pix_in_ready$$_SDFF_PP0_' 'u_ring/read_value[8]$$_DFFE_PP_' 'u_ring/read_value[9]$$_DFFE_PP_'
ECO1_CONE_LIBERTY = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LR]VT_SS_nldm_*.lib.gz)

$(ECO1_REPORTS)/eco1_cones.txt: $(ECO1_RESULTS)/1_2_yosys.v $(ECO1_RESULTS)/6_final.v $(call script,eco1_flatten) scripts/eco1_cones.py
	@mkdir -p $(ECO1_REPORTS)
	$(call eco1_stage,flow/scripts/eco1_flatten.tcl,6_9_flatten)
	python3 scripts/eco1_cones.py $(ECO1_RESULTS)/eco1_synth_flat.v $(ECO1_RESULTS)/6_final.v $(ECO1_REPORTS)/eco1_cones.v \
	  $(ECO1_CONE_REGISTERS)
	yosys -q -l $@.new -p "$(foreach lib,$(ECO1_CONE_LIBERTY),read_liberty -ignore_miss_func $(lib);) \
	  read_verilog $(ECO1_REPORTS)/eco1_cones.v; hierarchy -check; flatten; opt_clean; \
	  miter -equiv -flatten -make_outputs gold gate miter; hierarchy -top miter; sat -verify -prove trigger 0 -show-outputs miter"
	mv $@.new $@
	grep -h "SAT proof finished" $@

eco1-cones: $(ECO1_REPORTS)/eco1_cones.txt

# Two runs of the stage, file by file: eco1-keep copies this run's files
# to KEEP, and eco1-compare holds the present run against them in OTHER.
ECO1_REPORT_FILES = eco1_estimate.txt eco1_route_drc.rpt eco1_splice.txt eco1_antennas.txt eco1_def_check.txt eco1_drc_* eco1_drc.txt \
  eco1_gds_layers.txt eco1_report.txt eco1_timing_*

eco1-keep:
	mkdir -p $(KEEP)
	cp $(addprefix $(ECO1_RESULTS)/,$(ECO1_OUTPUTS)) $(addprefix $(ECO1_REPORTS)/,$(ECO1_REPORT_FILES)) $(KEEP)/

eco1-compare:
	python3 scripts/eco1_compare_runs.py --first $(OTHER) --second $(ECO1_RESULTS) $(ECO1_REPORTS)

# REVISION 2 SYNTHESIS
# The patched RTL through the same synthesis, into the eco1 results. The
# netlist is the reference of the equivalence check and is not placed.
ECO1_SYNTH_ORFS = $(subst FLOW_VARIANT=$(VARIANT),FLOW_VARIANT=eco1,$(ORFS)) \
  VERILOG_FILES='$(addprefix $(CURDIR)/$(ECO1)/rtl/,$(notdir $(wildcard rtl/*.sv)))'

$(ECO1_RESULTS)/1_2_yosys.v: $(ECO1)/sources.done $(STAMPS)/rtl.sha
	$(ECO1_SYNTH_ORFS) clean_synth
	$(ECO1_SYNTH_ORFS) synth

eco1-synth: $(ECO1_RESULTS)/1_2_yosys.v

# PICTURE OF THE CHANGE
# The metal that differs between the two GDS files, grown so that it
# shows, over the outline and the macros.
runs/eco1_change.png: $(ECO1_BASE)/6_final.gds $(ECO1_RESULTS)/6_final.gds scripts/change_image.py
	$(PYTHON_EXE) scripts/change_image.py $(ECO1_BASE)/6_final.gds $(ECO1_RESULTS)/6_final.gds $@ \
	  $(foreach ram,fakeram7_256x34 fakeram7_256x32 fakeram7_64x28,--lef $(FLOW_HOME)/platforms/asap7/lef/$(ram).lef)
