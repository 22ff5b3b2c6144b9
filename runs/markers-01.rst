markers-01: the router's checker over the whole die of revisions 1 and 2
=========================================================================

The ECO stage of release 1.2 ran ``drt::check_drc`` in a box 2 um around revision 2's changed nets, on a grid of 2 um GCells, and found five markers in revision 1's own routing (end-of-line keep-out, metal spacing and corner spacing on M3) that sign-off's routing check does not report. Revision 2 had the same five. The design plan (section Release 1.3, Routing markers of the release) and the design review (finding X-4) ask for the bare check over the whole of revision 1, with each marker placed against the checker's tiles and box, before any marker is called a fault of the layout.

We ran the check on the final databases of route-20, read only, with ``flow/scripts/drc_markers.tcl`` through the ORFS ``run`` target at six threads (``NUM_CORES=6``, so ``openroad -threads 6``). Each run read the database, set the GCell grid, checked every layer over the die and wrote the report, a sorted list and the grid. The check itself took 29 to 39 s, a whole run under a minute, and openroad held 10.8 GB at its peak. One run went at a time. ``scripts/place_markers.py`` then placed every marker::

   LABEL=tiles INPUT=6_final MARKER_GRID_STEP=2 MARKER_GRID_OFFSET=0 make -f $FLOW_HOME/Makefile ... run RUN_SCRIPT=flow/scripts/drc_markers.tcl
   python3 scripts/place_markers.py --run drc_markers_tiles.txt drc_markers_tiles_grid.txt --run drc_markers_shifted.txt drc_markers_shifted_grid.txt

The checker's own lines in the log are only its grid, and the stage adds the count::

   [INFO DRT-0176] GCELLGRID X 0 DO 111 STEP 2000 ;
   [INFO DRT-0177] GCELLGRID Y 0 DO 55 STEP 2000 ;
   markers over the die (0 0 222480 111240): 81 in 31 s

Tiles
-----

The checker logs nothing about its tiles, so we found them from where the markers fall on three grids. On 2 um GCells from the die's corner the markers lie on the lines x = 86, 96 and 110 um and y = 16 and 86 um. On 3 um GCells they lie on x = 86 and 149 um and y = 86 um, and on 2 um GCells from (1, 1) um on x = 59, 83, 87, 185 and 209 um and y = 59 and 97 um. Every one of these lines is 2.0 um outside an edge of a tile of 7 x 7 GCells counted from the grid's first line (86 = 84 + 2, 110 = 112 - 2, 149 = 147 + 2, 83 = 85 - 2). The rule we use is therefore:

- The checker works in tiles of 7 x 7 GCells from the grid's first line.
- Each tile loads the shapes within 2.0 um of its edges, so the wires are cut 2.0 um outside each inner tile edge. The distance does not change with the GCell size.
- A marker within 0.08 um of such a cut is an artefact. Every one of the 176 markers lay within 0.022 um of a cut. None lay nearer than 0.169 um to a tile edge itself.
- The check at three threads gave the same 81 markers as at six, so the tiles do not follow the thread count.
- The box does not cut wires in this version. It selects the tiles and drops the markers outside it. Two runs on 2 um GCells, with a copy of the stage that took the box from the environment, showed this: a box of 33 to 65 um on both axes gave no marker, and a box of (7, 7) to (215, 105) um gave the whole die's list less the one marker outside it. Box edges inside the die are still counted as cuts by the classifier.

The shapes in the database show how a cut makes a marker. On ``u_lane0/u_gain/u_power_tree/net2346`` an M3 wire at x = 86.013 um joins two VIA23 at y = 64.305 and 64.341 um. The M2 landings of both vias reach 1 nm west of x = 86.0 um, while the M3 wire between them (x = 86.004 to 86.022 um) lies wholly east of it. The tile west of the line therefore holds both vias without the wire, and the 8 nm between their M3 landings (y = 64.319 to 64.327 um) is reported as metal spacing and end-of-line keep-out on one net. The M2 markers on y = 16.0 um are the same case turned by 90 degrees, such as the M2 between a VIA23 and a VIA12 of ``u_lane1/u_decode_g/entry[19]`` at x = 24.683 to 24.691 um, whose M3 and M1 parts reach the line. The corner-spacing markers lie on the same lines, between shapes of two nets.

Markers
-------

The second run moves the grid by 1 um, so that no cut of one run lies within 1 um of a cut of the other. Every marker of each run lies at a cut of its own run, and each one that lies off the other run's cuts is missing from that run::

   moved with the tiles: 81 of 81 markers at the cuts of run tiles that lie off the cuts of run shifted
   moved with the tiles: 47 of 47 markers at the cuts of run shifted that lie off the cuts of run tiles
   MARKERS PASS: 81 and 47 markers, every one at a cut of its run

Revision 2 gave the same sorted lists as revision 1 in all three grids, file by file, so the table holds for both revisions.

======================  =====  ========  ===============  ===============  ===============
Rule                    Layer  Class     2 um from (0,0)  2 um from (1,1)  3 um from (0,0)
======================  =====  ========  ===============  ===============  ===============
Corner Spacing          M2     artefact  2                4                1
Corner Spacing          M3     artefact  3                0                1
Lef58EolKeepOut         M2     artefact  43               4                6
Lef58EolKeepOut         M3     artefact  13               28               26
Lef58SpacingEndOfLine   M2     artefact  2                0                0
Lef58SpacingEndOfLine   M3     artefact  2                2                3
Metal Spacing           M1     artefact  0                0                1
Metal Spacing           M2     artefact  12               1                2
Metal Spacing           M3     artefact  4                7                8
Min Width               M3     artefact  0                1                0
All                            fault     0                0                0
All                                      81               47               48
======================  =====  ========  ===============  ===============  ===============

No marker is a fault of the layout in either revision. The release's five markers in the box also placed as artefacts when the classifier read the release's own reports with that box: four on net2346 at x = 86.004 um (cut 84 + 2) and the corner of ``u_tables/_1225_`` and ``u_tables/_1278_`` at x = 110.0 um (cut 112 - 2). The derivative's router settings therefore need no change for them, and there is no marker of revision 1 or 2 to list. ``make markers`` checks the final database of the variant in ``VARIANT``, revision 1's by default, and ``make markers-eco1`` checks revision 2's.

The classifier fails on a marker off the cuts. ``tests/faults/moved_marker.py`` moves the first marker of the sorted list by -7 um on both axes, to (209.887, 78.986) um. That point is 0.105 um from a tile edge but 1.887 um from the nearest cut. Moved in the first run alone::

   fault (new; u_lane0/u_encode_b/_198_ u_lane0/u_encode_b/_234_): M2 209.8870 78.9860 209.8950 79.0040 Corner Spacing
   MARKERS FAIL: Corner Spacing on M2 at 209.8870 78.9860 209.8950 79.0040 um lies off every cut of run tiles and is missing from run shifted

Moved in both runs, which is how a real fault shows, the classifier ended with ``MARKERS FAIL: 1 of 1 markers away from every cut of the checker's tiles and box are not known`` (exit 1). With that line given in a ``--known`` file it passed, counting one known fault. A report with a damaged line and a grid file with lines missing each failed with ``MARKERS FAIL`` and the line. ``make markers`` with the moved marker in its first list stopped with ``Error 1`` on ``drc_markers.txt``.

``make markers`` and ``make markers-eco1`` ran in a copy of the checkout, with the two released databases linked into its build folder and ``make -o`` on each, so that nothing upstream was rebuilt. They took 70 and 73 s, passed, and wrote the same lists as the direct runs.

Not checked
-----------

- The tile rule rests on where the markers fall on three grids and in two boxes. The checker's source was not read.
- The cuts of the two runs never meet, so a fault would lie off the cuts of at least one run. Whether the shifted run checks the 1 um strip between the die's west and south edges and its first grid line was not shown. A fault there would still be found by the first run, and the classifier would fail on it as missing from the second.
- The check uses the rules of the technology LEF, with the supply layers included. Sign-off's DRC deck was not run here, and neither was sign-off's routing check.
- The derivative has no final database yet, so it was not checked, and ``make markers VARIANT=compact`` was not tried.
