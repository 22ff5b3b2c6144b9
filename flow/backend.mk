.PHONY: stitch cts route final

# SCAN STITCHING
$(RESULTS)/4_1_stitch.odb: $(RESULTS)/3_place.odb $(call script,scan_stitch)
	$(call stage,scan_stitch,4_1_stitch)

stitch: $(RESULTS)/4_1_stitch.odb

# CLOCK TREE
# The tree and the at-speed repair come first, then hold in shift.
$(RESULTS)/4_2_tree.odb: $(RESULTS)/4_1_stitch.odb $(call script,cts) $(call script,mirror)
	$(call stage,cts,4_2_tree)

$(RESULTS)/4_cts.odb: $(RESULTS)/4_2_tree.odb $(call script,shift_hold) $(call script,mirror)
	$(call stage,shift_hold,4_3_shift_hold)

cts: $(RESULTS)/4_cts.odb

# ROUTING
$(RESULTS)/5_1_global_route.odb: $(RESULTS)/4_cts.odb $(call script,global_route) $(SETTINGS)
	$(call stage,global_route,5_1_global_route)

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_global_route.odb $(call script,detail_route)
	$(call stage,detail_route,5_2_detail_route)

route: $(RESULTS)/5_route.odb

# HOLD ECO
# A variant that sets ECO_HOLD_MARGIN repairs hold once more on the
# routed database with extracted wires, and routes the new buffers.
ifneq ($(ECO_HOLD_MARGIN),)
ROUTED = 5_3_hold
$(RESULTS)/5_3_hold.odb: $(RESULTS)/5_route.odb $(call script,hold_eco)
	$(call stage,hold_eco,5_3_hold)
else
ROUTED = 5_route
endif

# SHIFT HOLD ECO
# Revision 1's layout ends a few ring inputs short of hold in shift at FF,
# so its routed database takes buffers at those registers.
ifeq ($(VARIANT),base)
ROUTED = 5_3_shift
$(RESULTS)/5_3_shift.odb: $(RESULTS)/5_route.odb $(call script,shift_hold_eco)
	$(call stage,shift_hold_eco,5_3_shift)
endif

# FINAL
# Fill, the final database, DEF and netlist, then the GDS streamed by
# the flow's own KLayout script with the platform's layer map.
$(RESULTS)/6_final.odb: $(RESULTS)/$(ROUTED).odb $(call script,final)
	INPUT=$(ROUTED).odb $(call stage,final,6_1_final)

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds

final: $(RESULTS)/6_final.gds

# LAYOUT PICTURES
# The placed block is drawn from its DEF with the LEFs, cells as outlines
# and macros filled. The routed block is drawn from the GDS.
PYTHON_EXE ?= python3
PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS = $(foreach lef,asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a \
  asap7sc7p5t_28_SL_1x_220121a fakeram7_256x34 fakeram7_256x32 fakeram7_64x28,--lef $(PLATFORM_LEF)/$(lef).lef)
PICTURE_HIDDEN = M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 PLACEMENT_BLK \
  M1.PIN M1.LABEL M1.OBS M2.OBS M3.OBS M4.PIN M4.LABEL M5.PIN M5.LABEL M9.PIN M9.LABEL \
  LVTN.OBS LVTP.OBS SLVTN.OBS SLVTP.OBS

# Revision 1's pictures keep their names, and another variant's carry its
# name in front.
PICTURE = runs/$(if $(filter base,$(VARIANT)),,$(VARIANT)_)

$(PICTURE)placed.png: $(RESULTS)/3_place.odb flow/scripts/layout_image.py $(call script,write_def)
	INPUT=3_place $(call stage,write_def,3_8_write_def)
	$(PYTHON_EXE) flow/scripts/layout_image.py $(RESULTS)/3_place.def $@ $(PICTURE_LEFS) \
	  $(addprefix --hide ,$(PICTURE_HIDDEN)) --frame CELLS=#5577aa --color M4.OBS=#c04040

# Signal layers M2 to M7 by their GDS numbers.
ROUTED_COLORS = 20/0=\#4a78c2 30/0=\#c84a4a 40/0=\#3f9f4f 50/0=\#e09a2a 60/0=\#8a55b5 70/0=\#2ab0b8

$(PICTURE)routed.png: $(RESULTS)/6_final.gds flow/scripts/layout_image.py
	$(PYTHON_EXE) flow/scripts/layout_image.py $< $@ --layers $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
	  $(foreach color,$(ROUTED_COLORS),--only $(firstword $(subst =, ,$(color))) --color $(color))

# Usage of each GCell by the global routes, over its tracks left free by
# the macros and the grid, the worst of M2 to M7.
$(PICTURE)congestion.png: $(RESULTS)/5_1_global_route.odb scripts/congestion_map.py flow/scripts/global_route.tcl
	@mkdir -p $(REPORTS)
	python3 scripts/congestion_map.py $< $@ --report $(REPORTS)/5_1_congestion_map.txt

# The static drop of both rails, from the voltage files of the last
# sign-off run of the level.
SIGNOFF_OUT_base = build/signoff
SIGNOFF_OUT_compact = build/signoff-compact

$(PICTURE)ir_map.png: $(SIGNOFF_OUT_$(VARIANT))/ir/VDD.voltage.csv $(SIGNOFF_OUT_$(VARIANT))/ir/VSS.voltage.csv scripts/ir_map.py
	python3 scripts/ir_map.py $(SIGNOFF_OUT_$(VARIANT))/ir $@

.PHONY: pictures
pictures: $(PICTURE)placed.png $(PICTURE)congestion.png $(PICTURE)routed.png $(PICTURE)ir_map.png
