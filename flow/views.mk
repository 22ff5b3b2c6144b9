.PHONY: views update-views

# HAND-OFF VIEWS
# Netlists, GDS and SPEF are built only. The LEF, the Liberty models and
# the spare list are committed under views/ and held to the build by
# sign-off.
VIEWS = build/views
MODEL = $(VIEWS)/model
VIEW_CORNERS = SS TT FF
VIEW_MODES = func mbist shift
view = VIEWS_DIR=$(CURDIR)/$(VIEWS)

$(VIEWS)/romblon.gds: $(RESULTS)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/romblon.v: $(RESULTS)/6_final.odb
	@mkdir -p $(VIEWS)
	cp $(RESULTS)/6_final.v $@

# ASAP7 has one set of extraction rules, so the flow's final extraction
# serves every corner.
$(VIEWS)/romblon_%.spef: $(RESULTS)/6_final.odb
	@mkdir -p $(VIEWS)
	cp $(RESULTS)/6_final.spef $@

$(VIEWS)/romblon.lef $(VIEWS)/romblon_supply.v &: $(RESULTS)/6_final.odb $(call script,views)
	@mkdir -p $(VIEWS)
	$(view) $(call stage,views,7_1_views)

$(VIEWS)/romblon_%.sdc: $(RESULTS)/6_final.odb $(call script,views_sdc) $(STAMPS)/constraints.sha
	@mkdir -p $(VIEWS)
	MODE=$* $(view) $(call stage,views_sdc,7_2_views_sdc_$*)

# The model's arcs count from the clock ports, so its constraints leave
# out the driving cells (which write_timing_model would add to every arc)
# and the reference pins of the port budgets.
$(MODEL)/romblon_func_model.sdc: $(VIEWS)/romblon_func.sdc
	@mkdir -p $(MODEL)
	sed -e '/^set_driving_cell/d' -e 's/ -reference_pin \[get_pins {[^}]*}\]//' $< > $@

$(MODEL)/romblon_func_%_nominal.lib $(MODEL)/romblon_func_%_ports.tsv $(MODEL)/romblon_func_%_derates.tsv &: \
  $(MODEL)/romblon_func_model.sdc $(VIEWS)/romblon_%.spef $(call script,views_liberty) $(call script,views_load)
	VIEW_CORNER=$* $(view) $(call stage,views_liberty,7_3_views_liberty_$*)

# write_timing_model leaves out the derates, and a single Liberty holds
# one clock to output table. The derated model is therefore a pair, late
# arcs for read_liberty -max and early ones for -min.
$(VIEWS)/romblon_func_%.lib $(VIEWS)/romblon_func_%_early.lib &: $(MODEL)/romblon_func_%_nominal.lib \
  $(MODEL)/romblon_func_%_derates.tsv $(MODEL)/romblon_func_model.sdc flow/scripts/derate_model.py
	python3 flow/scripts/derate_model.py $(wordlist 1,3,$^) $(VIEWS)/romblon_func_$*.lib $(VIEWS)/romblon_func_$*_early.lib

# The block as sign-off times it, with the drivers and the reference pins
# of the port budgets, for the read-back in the same setting.
$(MODEL)/romblon_func_%_signoff.tsv: $(RESULTS)/6_final.odb $(VIEWS)/romblon_%.spef $(call script,views_ports) \
  $(call script,views_load) $(STAMPS)/constraints.sha
	@mkdir -p $(MODEL)
	VIEW_CORNER=$* $(view) $(call stage,views_ports,7_4_views_ports_$*)

# The spare cells by name, master, place and region, for the metal-only
# changes of later releases.
$(VIEWS)/romblon_spares.csv: $(RESULTS)/6_final.odb $(call script,spare_list)
	@mkdir -p $(VIEWS)
	$(view) $(call stage,spare_list,7_5_spare_list)

.PRECIOUS: $(MODEL)/romblon_func_%_nominal.lib $(MODEL)/romblon_func_%_ports.tsv $(MODEL)/romblon_func_%_derates.tsv

views: $(VIEWS)/romblon.gds $(VIEWS)/romblon.v $(VIEWS)/romblon.lef $(VIEWS)/romblon_supply.v $(VIEWS)/romblon_spares.csv \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/romblon_$(corner).spef $(VIEWS)/romblon_func_$(corner).lib $(VIEWS)/romblon_func_$(corner)_early.lib) \
  $(MODEL)/romblon_func_SS_ports.tsv $(MODEL)/romblon_func_FF_ports.tsv \
  $(MODEL)/romblon_func_SS_signoff.tsv $(MODEL)/romblon_func_FF_signoff.tsv \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/romblon_$(mode).sdc)

update-views: views
	cp $(VIEWS)/romblon.lef $(VIEWS)/romblon_spares.csv $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/romblon_func_$(corner).lib $(VIEWS)/romblon_func_$(corner)_early.lib) views/
