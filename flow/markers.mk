.PHONY: markers markers-eco1

# ROUTER CHECK OVER THE DIE
# drt::check_drc runs on the final database twice, with the GCell grid
# moved by 1 um between the runs. Each tile of 7 x 7 GCells loads the wires
# within 2 um of its edges, and the wires cut there show as end-of-line,
# spacing and corner markers, so the classifier holds every marker to the
# cuts of both runs. A marker off every cut is a fault of the layout and
# fails the target, unless it is listed in one of the MARKERS_KNOWN files.
MARKER_GRID_TILES = MARKER_GRID_STEP=2 MARKER_GRID_OFFSET=0
MARKER_GRID_SHIFTED = MARKER_GRID_STEP=2 MARKER_GRID_OFFSET=1
MARKERS_KNOWN ?=

markers_classify = python3 scripts/place_markers.py $(addprefix --known ,$(MARKERS_KNOWN)) \
  $(foreach label,tiles shifted,--run $(1)/drc_markers_$(label).txt $(1)/drc_markers_$(label)_grid.txt)

# REVISION 1
# Each run holds about 11 GB, so the second waits for the first.
$(REPORTS)/drc_markers_tiles.txt: $(RESULTS)/6_final.odb $(call script,drc_markers) $(call script,load)
	LABEL=tiles INPUT=6_final $(MARKER_GRID_TILES) $(call stage,drc_markers,6_10_markers_tiles)

$(REPORTS)/drc_markers_shifted.txt: $(REPORTS)/drc_markers_tiles.txt
	LABEL=shifted INPUT=6_final $(MARKER_GRID_SHIFTED) $(call stage,drc_markers,6_10_markers_shifted)

$(REPORTS)/drc_markers.txt: $(REPORTS)/drc_markers_shifted.txt scripts/place_markers.py $(MARKERS_KNOWN)
	$(call markers_classify,$(REPORTS)) > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	sed -n '/^rule /,$$p' $@

markers: $(REPORTS)/drc_markers.txt

# REVISION 2
$(ECO1_REPORTS)/drc_markers_tiles.txt: $(ECO1_RESULTS)/6_final.odb $(call script,drc_markers) $(call script,load)
	LABEL=tiles INPUT=6_final $(MARKER_GRID_TILES) $(call eco1_stage,flow/scripts/drc_markers.tcl,6_10_markers_tiles)

$(ECO1_REPORTS)/drc_markers_shifted.txt: $(ECO1_REPORTS)/drc_markers_tiles.txt
	LABEL=shifted INPUT=6_final $(MARKER_GRID_SHIFTED) $(call eco1_stage,flow/scripts/drc_markers.tcl,6_10_markers_shifted)

$(ECO1_REPORTS)/drc_markers.txt: $(ECO1_REPORTS)/drc_markers_shifted.txt scripts/place_markers.py $(MARKERS_KNOWN)
	$(call markers_classify,$(ECO1_REPORTS)) > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	sed -n '/^rule /,$$p' $@

markers-eco1: $(ECO1_REPORTS)/drc_markers.txt
