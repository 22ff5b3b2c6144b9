.PHONY: views-eco1 update-views-eco1

# REVISION 2 HAND-OFF VIEWS
# The view stages of revision 1 run on the ECO database and write into a
# folder of their own, so that both revisions' views stand side by side.
# The files keep the names that the stages and check_views.py expect, and
# only the committed copies carry eco1 in their names.
ECO1_VIEWS = build/views_eco1
ECO1_MODEL = $(ECO1_VIEWS)/model
ECO1_VIEW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/build/flow \
  FLOW_VARIANT=eco1 \
  NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS='$(DONT_USE)'
eco1_view_stage = $(ECO1_VIEW_ORFS) run RUN_SCRIPT=flow/scripts/$(1).tcl RUN_LOG_NAME_STEM=$(2)
eco1_view = VIEWS_DIR=$(CURDIR)/$(ECO1_VIEWS)

$(ECO1_VIEWS)/romblon.gds: $(ECO1_RESULTS)/6_final.gds
	@mkdir -p $(ECO1_VIEWS)
	cp $< $@

$(ECO1_VIEWS)/romblon.v: $(ECO1_RESULTS)/6_final.odb
	@mkdir -p $(ECO1_VIEWS)
	cp $(ECO1_RESULTS)/6_final.v $@

$(ECO1_VIEWS)/romblon.spef: $(ECO1_RESULTS)/6_final.odb
	@mkdir -p $(ECO1_VIEWS)
	cp $(ECO1_RESULTS)/6_final.spef $@

$(ECO1_VIEWS)/romblon.lef $(ECO1_VIEWS)/romblon_supply.v &: $(ECO1_RESULTS)/6_final.odb $(call script,views)
	@mkdir -p $(ECO1_VIEWS)
	$(eco1_view) $(call eco1_view_stage,views,7_1_views)

$(ECO1_VIEWS)/romblon_%.sdc: $(ECO1_RESULTS)/6_final.odb $(call script,views_sdc) $(STAMPS)/constraints.sha
	@mkdir -p $(ECO1_VIEWS)
	MODE=$* $(eco1_view) $(call eco1_view_stage,views_sdc,7_2_views_sdc_$*)

$(ECO1_MODEL)/romblon_func_model.sdc: $(ECO1_VIEWS)/romblon_func.sdc
	@mkdir -p $(ECO1_MODEL)
	sed -e '/^set_driving_cell/d' -e 's/ -reference_pin \[get_pins {[^}]*}\]//' $< > $@

# TIMING MODEL SESSIONS
# The ranges and the two sessions of each corner are revision 1's.
define eco1_view_session
$(ECO1_MODEL)/romblon_func_$(1)_$(2)_nominal.lib $(ECO1_MODEL)/romblon_func_$(1)_$(2)_derates.tsv &: \
  $(ECO1_MODEL)/romblon_func_model.sdc $(ECO1_VIEWS)/romblon.spef $(call script,views_liberty) $(call script,views_load) \
  $(STAMPS)/view_ranges.sha
	VIEW_CORNER=$(1) VIEW_SESSION=$(2) $(call session_$(2),$(1)) VIEW_FIT_LOADS="0 $(VIEW_MAX_LOAD)" \
	  $(eco1_view) $(call eco1_view_stage,views_liberty,7_3_views_liberty_$(1)_$(2))
endef
$(foreach corner,$(VIEW_CORNERS),$(foreach session,late early,$(eval $(call eco1_view_session,$(corner),$(session)))))

$(ECO1_VIEWS)/romblon_func_%.lib $(ECO1_VIEWS)/romblon_func_%_early.lib $(ECO1_MODEL)/romblon_func_%_ceilings.tsv &: \
  $(ECO1_MODEL)/romblon_func_%_late_nominal.lib $(ECO1_MODEL)/romblon_func_%_late_derates.tsv \
  $(ECO1_MODEL)/romblon_func_%_early_nominal.lib $(ECO1_MODEL)/romblon_func_%_early_derates.tsv flow/scripts/derate_model.py
	python3 flow/scripts/derate_model.py $(wordlist 1,4,$^) $(ECO1_VIEWS)/romblon_func_$*.lib \
	  $(ECO1_VIEWS)/romblon_func_$*_early.lib $(ECO1_MODEL)/romblon_func_$*_ceilings.tsv

$(ECO1_MODEL)/romblon_func_%_signoff.tsv $(ECO1_MODEL)/romblon_%_libraries.txt &: $(ECO1_RESULTS)/6_final.odb \
  $(ECO1_VIEWS)/romblon.spef $(call script,views_ports) $(call script,views_load) $(STAMPS)/constraints.sha
	@mkdir -p $(ECO1_MODEL)
	VIEW_CORNER=$* $(eco1_view) $(call eco1_view_stage,views_ports,7_4_views_ports_$*)

# SPARE LIST
# Revision 1's committed list is the reference for every place and
# master, so it is a source here.
$(ECO1_VIEWS)/romblon_spares.csv: $(ECO1_RESULTS)/6_final.odb $(call script,spare_list_eco1) views/romblon_spares.csv
	@mkdir -p $(ECO1_VIEWS)
	$(eco1_view) $(call eco1_view_stage,spare_list_eco1,7_5_spare_list)

.PRECIOUS: $(ECO1_MODEL)/romblon_func_%_nominal.lib $(ECO1_MODEL)/romblon_func_%_derates.tsv

views-eco1: $(ECO1_VIEWS)/romblon.gds $(ECO1_VIEWS)/romblon.v $(ECO1_VIEWS)/romblon.lef $(ECO1_VIEWS)/romblon_supply.v \
  $(ECO1_VIEWS)/romblon.spef $(ECO1_VIEWS)/romblon_spares.csv \
  $(foreach corner,$(VIEW_CORNERS),$(ECO1_VIEWS)/romblon_func_$(corner).lib $(ECO1_VIEWS)/romblon_func_$(corner)_early.lib \
    $(ECO1_MODEL)/romblon_func_$(corner)_signoff.tsv) \
  $(foreach mode,$(VIEW_MODES),$(ECO1_VIEWS)/romblon_$(mode).sdc)

# COMMITTED COPIES
update-views-eco1: views-eco1
	cp $(ECO1_VIEWS)/romblon.lef views/romblon_eco1.lef
	cp $(ECO1_VIEWS)/romblon_spares.csv views/romblon_eco1_spares.csv
	for corner in $(VIEW_CORNERS); do \
	  cp $(ECO1_VIEWS)/romblon_func_$$corner.lib views/romblon_eco1_func_$$corner.lib && \
	  cp $(ECO1_VIEWS)/romblon_func_$${corner}_early.lib views/romblon_eco1_func_$${corner}_early.lib || exit 1; \
	done
