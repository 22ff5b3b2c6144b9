.PHONY: views update-views

# HAND-OFF VIEWS
# Netlists, GDS and SPEF are built only. The LEF, the Liberty models and
# the spare list are committed under views/ and held to the build by
# sign-off.
# The views of revision 2 and of the speed grade go to folders of their
# own, and their committed copies carry the level's name.
VIEW_SUFFIX = $(if $(filter 1g2,$(VARIANT)),_1g2)$(if $(filter rev2,$(VARIANT)),_eco1)
VIEWS = build/views$(VIEW_SUFFIX)
MODEL = $(VIEWS)/model
VIEW_CORNERS = SS TT FF
VIEW_MODES = func mbist shift
view = VIEWS_DIR=$(CURDIR)/$(VIEWS)

# RANGES AT THE PINS
# Slowest edge (ps, 10 to 90%) at a data input and at a clock input, and
# heaviest load (fF) at an output, for which the timing models hold. The
# fastest edge is ideal and the lightest load is none.
VIEW_DATA_SLEW_SS = 40
VIEW_DATA_SLEW_TT = 30
VIEW_DATA_SLEW_FF = 20
VIEW_CLOCK_SLEW_SS = 40
VIEW_CLOCK_SLEW_TT = 30
VIEW_CLOCK_SLEW_FF = 20
VIEW_MAX_LOAD = 8

$(eval $(call stamp,view_ranges,flow/views.mk))

$(VIEWS)/romblon.gds: $(RESULTS)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/romblon.v: $(RESULTS)/6_final.odb
	@mkdir -p $(VIEWS)
	cp $(RESULTS)/6_final.v $@

# ASAP7 has one set of extraction rules, so the flow's final extraction
# is the one SPEF of every corner.
$(VIEWS)/romblon.spef: $(RESULTS)/6_final.odb
	@mkdir -p $(VIEWS)
	cp $(RESULTS)/6_final.spef $@

$(VIEWS)/romblon.lef $(VIEWS)/romblon_supply.v &: $(RESULTS)/6_final.odb $(call script,views)
	@mkdir -p $(VIEWS)
	$(view) $(call stage,views,7_1_views)

$(VIEWS)/romblon_%.sdc: $(RESULTS)/6_final.odb $(call script,views_sdc) $(CONSTRAINTS_STAMP)
	@mkdir -p $(VIEWS)
	MODE=$* $(view) $(call stage,views_sdc,7_2_views_sdc_$*)

# The model's arcs count from the clock ports, so its constraints leave
# out the driving cells (which write_timing_model would add to every arc)
# and the reference pins of the port budgets.
$(MODEL)/romblon_func_model.sdc: $(VIEWS)/romblon_func.sdc
	@mkdir -p $(MODEL)
	sed -e '/^set_driving_cell/d' -e 's/ -reference_pin \[get_pins {[^}]*}\]//' $< > $@

# TIMING MODEL SESSIONS
# A slow clock edge makes the capture inside the block later, which eases
# input setup and tightens input hold. The late session therefore has the
# slowest clock edge, ideal data edges and the heaviest load, and gives
# the hold checks and the late arcs. The early session has an ideal clock
# edge, the slowest data edges and no load, and gives the setup checks and
# the early arcs.
session_late = VIEW_DATA_SLEW=0 VIEW_CLOCK_SLEW=$(VIEW_CLOCK_SLEW_$(1)) VIEW_LOAD=$(VIEW_MAX_LOAD)
session_early = VIEW_DATA_SLEW=$(VIEW_DATA_SLEW_$(1)) VIEW_CLOCK_SLEW=0 VIEW_LOAD=0

define view_session
$(MODEL)/romblon_func_$(1)_$(2)_nominal.lib $(MODEL)/romblon_func_$(1)_$(2)_derates.tsv &: $(MODEL)/romblon_func_model.sdc \
  $(VIEWS)/romblon.spef $(call script,views_liberty) $(call script,views_load) $(STAMPS)/view_ranges.sha
	VIEW_CORNER=$(1) VIEW_SESSION=$(2) $(call session_$(2),$(1)) VIEW_FIT_LOADS="0 $(VIEW_MAX_LOAD)" \
	  $(view) $(call stage,views_liberty,7_3_views_liberty_$(1)_$(2))
endef
$(foreach corner,$(VIEW_CORNERS),$(foreach session,late early,$(eval $(call view_session,$(corner),$(session)))))

# write_timing_model leaves out the derates, and a single Liberty holds
# one clock to output table. The derated model is therefore a pair, late
# arcs for read_liberty -max and early ones for -min, each with the setup
# checks of the early session and the hold checks of the late one.
$(VIEWS)/romblon_func_%.lib $(VIEWS)/romblon_func_%_early.lib $(MODEL)/romblon_func_%_ceilings.tsv &: \
  $(MODEL)/romblon_func_%_late_nominal.lib $(MODEL)/romblon_func_%_late_derates.tsv \
  $(MODEL)/romblon_func_%_early_nominal.lib $(MODEL)/romblon_func_%_early_derates.tsv flow/scripts/derate_model.py
	python3 flow/scripts/derate_model.py $(wordlist 1,4,$^) $(VIEWS)/romblon_func_$*.lib $(VIEWS)/romblon_func_$*_early.lib \
	  $(MODEL)/romblon_func_$*_ceilings.tsv

# The block as sign-off times it, with the drivers and the reference pins
# of the port budgets, for the read-back in the same setting.
$(MODEL)/romblon_func_%_signoff.tsv $(MODEL)/romblon_%_libraries.txt &: $(RESULTS)/6_final.odb $(VIEWS)/romblon.spef \
  $(call script,views_ports) $(call script,views_load) $(CONSTRAINTS_STAMP)
	@mkdir -p $(MODEL)
	VIEW_CORNER=$* $(view) $(call stage,views_ports,7_4_views_ports_$*)

# The spare cells by name, master, place and region, for the metal-only
# changes of later releases.
$(VIEWS)/romblon_spares.csv: $(RESULTS)/6_final.odb $(call script,spare_list)
	@mkdir -p $(VIEWS)
	$(view) $(call stage,spare_list,7_5_spare_list)

.PRECIOUS: $(MODEL)/romblon_func_%_nominal.lib $(MODEL)/romblon_func_%_derates.tsv

views: $(VIEWS)/romblon.gds $(VIEWS)/romblon.v $(VIEWS)/romblon.lef $(VIEWS)/romblon_supply.v $(VIEWS)/romblon.spef \
  $(VIEWS)/romblon_spares.csv \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/romblon_func_$(corner).lib $(VIEWS)/romblon_func_$(corner)_early.lib \
    $(MODEL)/romblon_func_$(corner)_signoff.tsv) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/romblon_$(mode).sdc)

COMMITTED_VIEWS = romblon.lef romblon_spares.csv \
  $(foreach corner,$(VIEW_CORNERS),romblon_func_$(corner).lib romblon_func_$(corner)_early.lib)

update-views: views
	for file in $(COMMITTED_VIEWS); do cp $(VIEWS)/$$file views/romblon$(VIEW_SUFFIX)$${file#romblon} || exit 1; done
