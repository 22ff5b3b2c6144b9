.PHONY: views-compact update-views-compact

# DERIVATIVE HAND-OFF VIEWS
# The view stages run on the derivative's final database and write into a
# folder of their own beside the views of revisions 1 and 2. The files
# keep the names that the stages and check_views.py expect, and only the
# committed copies carry compact in their names.
# None of the view or report stages reads a variant setting, so they run
# the same whichever VARIANT make was started with.
COMPACT_RESULTS = build/flow/results/asap7/romblon/compact
COMPACT_REPORTS = build/flow/reports/asap7/romblon/compact
COMPACT_VIEWS = build/views_compact
COMPACT_MODEL = $(COMPACT_VIEWS)/model
COMPACT_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/build/flow \
  FLOW_VARIANT=compact \
  NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS='$(DONT_USE)'
compact_stage = $(COMPACT_ORFS) run RUN_SCRIPT=flow/scripts/$(1).tcl RUN_LOG_NAME_STEM=$(2)
compact_view = VIEWS_DIR=$(CURDIR)/$(COMPACT_VIEWS)

$(COMPACT_VIEWS)/romblon.gds: $(COMPACT_RESULTS)/6_final.gds
	@mkdir -p $(COMPACT_VIEWS)
	cp $< $@

$(COMPACT_VIEWS)/romblon.v: $(COMPACT_RESULTS)/6_final.odb
	@mkdir -p $(COMPACT_VIEWS)
	cp $(COMPACT_RESULTS)/6_final.v $@

$(COMPACT_VIEWS)/romblon.spef: $(COMPACT_RESULTS)/6_final.odb
	@mkdir -p $(COMPACT_VIEWS)
	cp $(COMPACT_RESULTS)/6_final.spef $@

$(COMPACT_VIEWS)/romblon.lef $(COMPACT_VIEWS)/romblon_supply.v &: $(COMPACT_RESULTS)/6_final.odb $(call script,views)
	@mkdir -p $(COMPACT_VIEWS)
	$(compact_view) $(call compact_stage,views,7_1_views)

$(COMPACT_VIEWS)/romblon_%.sdc: $(COMPACT_RESULTS)/6_final.odb $(call script,views_sdc) $(STAMPS)/constraints.sha
	@mkdir -p $(COMPACT_VIEWS)
	MODE=$* $(compact_view) $(call compact_stage,views_sdc,7_2_views_sdc_$*)

$(COMPACT_MODEL)/romblon_func_model.sdc: $(COMPACT_VIEWS)/romblon_func.sdc
	@mkdir -p $(COMPACT_MODEL)
	sed -e '/^set_driving_cell/d' -e 's/ -reference_pin \[get_pins {[^}]*}\]//' $< > $@

# TIMING MODEL SESSIONS
# The ranges and the two sessions of each corner are revision 1's.
define compact_view_session
$(COMPACT_MODEL)/romblon_func_$(1)_$(2)_nominal.lib $(COMPACT_MODEL)/romblon_func_$(1)_$(2)_derates.tsv &: \
  $(COMPACT_MODEL)/romblon_func_model.sdc $(COMPACT_VIEWS)/romblon.spef $(call script,views_liberty) $(call script,views_load) \
  $(STAMPS)/view_ranges.sha
	VIEW_CORNER=$(1) VIEW_SESSION=$(2) $(call session_$(2),$(1)) VIEW_FIT_LOADS="0 $(VIEW_MAX_LOAD)" \
	  $(compact_view) $(call compact_stage,views_liberty,7_3_views_liberty_$(1)_$(2))
endef
$(foreach corner,$(VIEW_CORNERS),$(foreach session,late early,$(eval $(call compact_view_session,$(corner),$(session)))))

$(COMPACT_VIEWS)/romblon_func_%.lib $(COMPACT_VIEWS)/romblon_func_%_early.lib $(COMPACT_MODEL)/romblon_func_%_ceilings.tsv &: \
  $(COMPACT_MODEL)/romblon_func_%_late_nominal.lib $(COMPACT_MODEL)/romblon_func_%_late_derates.tsv \
  $(COMPACT_MODEL)/romblon_func_%_early_nominal.lib $(COMPACT_MODEL)/romblon_func_%_early_derates.tsv flow/scripts/derate_model.py
	python3 flow/scripts/derate_model.py $(wordlist 1,4,$^) $(COMPACT_VIEWS)/romblon_func_$*.lib \
	  $(COMPACT_VIEWS)/romblon_func_$*_early.lib $(COMPACT_MODEL)/romblon_func_$*_ceilings.tsv

$(COMPACT_MODEL)/romblon_func_%_signoff.tsv $(COMPACT_MODEL)/romblon_%_libraries.txt &: $(COMPACT_RESULTS)/6_final.odb \
  $(COMPACT_VIEWS)/romblon.spef $(call script,views_ports) $(call script,views_load) $(STAMPS)/constraints.sha
	@mkdir -p $(COMPACT_MODEL)
	VIEW_CORNER=$* $(compact_view) $(call compact_stage,views_ports,7_4_views_ports_$*)

# SPARE LIST
# The derivative is laid out anew, so its list comes from its own final
# database by revision 1's stage, with no spare in use.
$(COMPACT_VIEWS)/romblon_spares.csv: $(COMPACT_RESULTS)/6_final.odb $(call script,spare_list)
	@mkdir -p $(COMPACT_VIEWS)
	$(compact_view) $(call compact_stage,spare_list,7_5_spare_list)

.PRECIOUS: $(COMPACT_MODEL)/romblon_func_%_nominal.lib $(COMPACT_MODEL)/romblon_func_%_derates.tsv

views-compact: $(COMPACT_VIEWS)/romblon.gds $(COMPACT_VIEWS)/romblon.v $(COMPACT_VIEWS)/romblon.lef \
  $(COMPACT_VIEWS)/romblon_supply.v $(COMPACT_VIEWS)/romblon.spef $(COMPACT_VIEWS)/romblon_spares.csv \
  $(foreach corner,$(VIEW_CORNERS),$(COMPACT_VIEWS)/romblon_func_$(corner).lib $(COMPACT_VIEWS)/romblon_func_$(corner)_early.lib \
    $(COMPACT_MODEL)/romblon_func_$(corner)_signoff.tsv) \
  $(foreach mode,$(VIEW_MODES),$(COMPACT_VIEWS)/romblon_$(mode).sdc)

# COMMITTED COPIES
update-views-compact: views-compact
	cp $(COMPACT_VIEWS)/romblon.lef views/romblon_compact.lef
	cp $(COMPACT_VIEWS)/romblon_spares.csv views/romblon_compact_spares.csv
	for corner in $(VIEW_CORNERS); do \
	  cp $(COMPACT_VIEWS)/romblon_func_$$corner.lib views/romblon_compact_func_$$corner.lib && \
	  cp $(COMPACT_VIEWS)/romblon_func_$${corner}_early.lib views/romblon_compact_func_$${corner}_early.lib || exit 1; \
	done
