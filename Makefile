FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

VARIANT ?= base
FLOW_THREADS ?= 6
SIGNOFF_THREADS ?= 6

# ORFS runs synthesis and hosts our own stages, which then see the same
# platform and library settings. The platform's list of cells not to use
# can only be widened on make's command line. DFFHQx4 joins it because it
# has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/build/flow \
  FLOW_VARIANT=$(VARIANT) \
  NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS='$(DONT_USE)'

# The speed grade's stages see the SLVT libraries too. Its scripts let
# only setup repair use those cells.
DONT_USE_SLVT = *_ASAP7_75t_SL
ifeq ($(VARIANT),1g2)
DONT_USE += $(DONT_USE_SLVT)
ORFS += ASAP7_USE_VT='LVT RVT SLVT'
endif

RESULTS = build/flow/results/asap7/romblon/$(VARIANT)
REPORTS = build/flow/reports/asap7/romblon/$(VARIANT)

# A stage is one of our scripts in flow/scripts, run by openroad in ORFS's
# environment with its log under build/flow/logs.
stage = $(ORFS) run RUN_SCRIPT=flow/scripts/$(1).tcl RUN_LOG_NAME_STEM=$(2)

# SOURCE STAMPS
# A stage depends on the content of its sources, not on their dates, so a
# new checkout over a kept build folder redoes only what changed. A stamp
# file is rewritten only when the checksums of its sources change. Each
# writer uses a temporary file of its own, because the two levels of make
# signoff can check one stamp at the same time.
STAMPS = build/stamps

define stamp
$(STAMPS)/$(1).sha: $(2)
	@mkdir -p $(STAMPS)
	@new=$$@.$$$$$$$$; sha1sum $(2) > $$$$new; if cmp -s $$$$new $$@; then rm $$$$new; else mv -f $$$$new $$@; fi
endef

$(eval $(call stamp,rtl,$(wildcard rtl/*.sv) flow/config.mk))
$(eval $(call stamp,settings_$(VARIANT),flow/settings/$(VARIANT).mk))
$(eval $(call stamp,constraints,$(wildcard constraints/*.sdc)))
$(eval $(call stamp,constraints_1g2,$(wildcard constraints/1g2/*.sdc) constraints/romblon_shift.sdc))
$(foreach script,$(basename $(notdir $(wildcard flow/scripts/*.tcl))),$(eval $(call stamp,$(script),flow/scripts/$(script).tcl)))
script = $(STAMPS)/$(1).sha

# VARIANT SETTINGS
# Outline, macro places and keep-outs, placement density and spare reach
# of the layout variant. Only the stages that read them depend on the
# variant's stamp, so a trial of one variant rebuilds nothing of another.
include flow/settings/$(VARIANT).mk
SETTINGS = $(STAMPS)/settings_$(VARIANT).sha
CONSTRAINTS_STAMP = $(STAMPS)/constraints$(if $(filter 1g2,$(VARIANT)),_1g2).sha

.PHONY: all ci ci-flow ci-flow-compact ci-flow-rev2 ci-flow-1g2 bench-1g2 synth floorplan global-place spares place reports check-floorplan check-placed early bench cases model-test clean-flow

all: place reports

# SPEED GRADE SOURCES
# Revision 2's sources with the speed grade's patch, which
# flow/sources_1g2.mk writes.
SPEED_GRADE = build/1g2
SPEED_GRADE_SOURCES = $(SPEED_GRADE)/sources.done
SPEED_GRADE_RTL = $(addprefix $(CURDIR)/$(SPEED_GRADE)/rtl/,$(notdir $(wildcard rtl/*.sv)))

# SYNTHESIS
# ORFS does not see a change of its own configuration, so a stale
# netlist is cleared first. The derivative and revision 2 are laid out
# from revision 2's netlist, which eco1-synth writes.
# A file is copied only when its content differs, so that a synthesis
# run again with the same result leaves the derivative's stages as they
# are.
ifneq ($(filter compact rev2,$(VARIANT)),)
SYNTH_FILES = 1_1_yosys_canonicalize.rtlil 1_2_yosys.v 1_2_yosys.sdc 1_synth.odb 1_synth.sdc clock_period.txt mem.json

$(RESULTS)/1_synth.odb: build/flow/results/asap7/romblon/eco1/1_2_yosys.v
	mkdir -p $(RESULTS)
	for file in $(SYNTH_FILES); do \
	  cmp -s build/flow/results/asap7/romblon/eco1/$$file $(RESULTS)/$$file || cp build/flow/results/asap7/romblon/eco1/$$file $(RESULTS)/; \
	done
else ifeq ($(VARIANT),1g2)
# The speed grade maps at its own clock, from revision 2's sources.
$(RESULTS)/1_synth.odb: $(SPEED_GRADE_SOURCES) $(STAMPS)/rtl.sha $(SETTINGS)
	$(ORFS) clean_synth
	$(ORFS) VERILOG_FILES='$(SPEED_GRADE_RTL)' SDC_FILE=$(CURDIR)/$(CONSTRAINTS_FOLDER)/romblon_func.sdc \
	  ABC_CLOCK_PERIOD_IN_PS=$(SYNTH_CLOCK_PERIOD) synth
else
$(RESULTS)/1_synth.odb: $(STAMPS)/rtl.sha
	$(ORFS) clean_synth
	$(ORFS) synth
endif

$(REPORTS)/1_3_cell_count.txt: $(RESULTS)/1_synth.odb $(call script,cell_count)
	$(call stage,cell_count,1_3_cell_count)

synth: $(REPORTS)/1_3_cell_count.txt

# FLOORPLAN
$(RESULTS)/2_1_floorplan.odb: $(RESULTS)/1_synth.odb $(call script,floorplan) $(call script,load) $(call script,checks) $(SETTINGS)
	$(call stage,floorplan,2_1_floorplan)

$(RESULTS)/2_2_pins.odb: $(RESULTS)/2_1_floorplan.odb $(call script,pins)
	$(call stage,pins,2_2_pins)

$(RESULTS)/2_3_macros.odb: $(RESULTS)/2_2_pins.odb $(call script,macros) $(SETTINGS)
	$(call stage,macros,2_3_macros)

$(RESULTS)/2_4_pdn.odb: $(RESULTS)/2_3_macros.odb $(call script,pdn) $(SETTINGS)
	$(call stage,pdn,2_4_pdn)

$(RESULTS)/2_5_taps.odb: $(RESULTS)/2_4_pdn.odb $(call script,taps) $(SETTINGS)
	$(call stage,taps,2_5_taps)

$(RESULTS)/2_6_scan.odb: $(RESULTS)/2_5_taps.odb $(call script,scan)
	$(call stage,scan,2_6_scan)

floorplan: $(RESULTS)/2_6_scan.odb

# PLACEMENT
$(RESULTS)/3_1_global_place.odb: $(RESULTS)/2_6_scan.odb $(call script,global_place) $(CONSTRAINTS_STAMP) $(SETTINGS)
	$(call stage,global_place,3_1_global_place)

# Spare cells join the placed netlist ahead of legalization.
$(RESULTS)/3_1b_spares.odb: $(RESULTS)/3_1_global_place.odb $(call script,spares) $(call script,checks) $(SETTINGS)
	$(call stage,spares,3_1b_spares)

$(RESULTS)/3_2_detail_place.odb: $(RESULTS)/3_1b_spares.odb $(call script,detail_place) $(call script,mirror)
	$(call stage,detail_place,3_2_detail_place)

$(RESULTS)/3_3_repair_func.odb: $(RESULTS)/3_2_detail_place.odb $(call script,repair_timing) $(call script,mirror)
	MODE=func INPUT=3_2_detail_place.odb OUTPUT=3_3_repair_func.odb $(call stage,repair_timing,3_3_repair_func)

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_repair_func.odb $(call script,repair_timing) $(call script,mirror)
	MODE=func_mbist INPUT=3_3_repair_func.odb OUTPUT=3_place.odb $(call stage,repair_timing,3_4_repair_func_mbist)

global-place: $(RESULTS)/3_1_global_place.odb

spares: $(RESULTS)/3_1b_spares.odb

place: $(RESULTS)/3_place.odb

reports: $(REPORTS)/1_3_cell_count.txt $(RESULTS)/3_place.odb
	MODE=func $(call stage,report_timing,3_5_report_func)
	MODE=func_mbist $(call stage,report_timing,3_6_report_func_mbist)
	$(call stage,report_ir,3_7_report_ir)

# CHECKS
# Each layout variant is signed off at a level of its own.
LEVEL_base = romblon
LEVEL_compact = romblon_compact
LEVEL_1g2 = romblon_1g2
LEVEL_rev2 = romblon_eco1
LEVEL = $(LEVEL_$(VARIANT))
EARLY_OUT_base = build/signoff-early
EARLY_OUT_compact = build/signoff-early-compact
EARLY_OUT_1g2 = build/signoff-early-1g2
EARLY_OUT_rev2 = build/signoff-early-eco1

check-floorplan: $(RESULTS)/3_1_global_place.odb
	python3 scripts/check_floorplan.py $(RESULTS) --variant $(VARIANT)

check-placed: $(RESULTS)/3_place.odb
	python3 scripts/check_floorplan.py $(RESULTS) --variant $(VARIANT) --placed 3_place.odb --legalized

early: $(RESULTS)/3_1_global_place.odb
	signoff run signoff/$(LEVEL).toml -j $(SIGNOFF_THREADS) --early $(RESULTS)/3_1_global_place.odb --out $(EARLY_OUT_$(VARIANT))

# The benches of both revisions and of the speed grade run beside the
# flow of the four layouts, which needs most of the time. Each runs to its
# end, whichever fails. Revision 2's sources and synthesis come first,
# because its bench, the speed grade's synthesis and the layouts of the
# derivative and revision 2 read them.
ci:
	$(MAKE) eco1-sources 1g2-sources eco1-synth
	$(MAKE) -k -j 6 unit-bench bench eco1-bench bench-1g2 ci-flow ci-flow-compact ci-flow-rev2 ci-flow-1g2

ci-flow: global-place
	$(MAKE) early check-floorplan

ci-flow-compact:
	$(MAKE) VARIANT=compact global-place
	$(MAKE) VARIANT=compact early check-floorplan

ci-flow-rev2:
	$(MAKE) VARIANT=rev2 global-place
	$(MAKE) VARIANT=rev2 early check-floorplan

ci-flow-1g2:
	$(MAKE) VARIANT=1g2 global-place
	$(MAKE) VARIANT=1g2 early check-floorplan

# MODEL AND BENCH
cases:
	python3 model/generate.py

model-test:
	python3 model/test_accuracy.py

bench:
	signoff run signoff/romblon.toml -j $(SIGNOFF_THREADS) --only lock,design,bench,coverage,mutants --out build/signoff-bench

# The speed grade's sources and revision 2's bench with core_clk at
# 0.833 ns
bench-1g2: 1g2-sources
	signoff run signoff/romblon_1g2.toml -j $(SIGNOFF_THREADS) --only lock,design,bench,coverage,mutants --out build/signoff-1g2-bench

clean-flow:
	rm -rf build/flow/*/asap7/romblon/$(VARIANT)

include flow/backend.mk
include flow/checks.mk
include flow/views.mk
include flow/eco1.mk
include flow/sources_1g2.mk
include flow/checks_rev2.mk
include flow/views_compact.mk
include flow/checks_compact.mk
include flow/markers.mk
include flow/checks_1g2.mk
include flow/units.mk
