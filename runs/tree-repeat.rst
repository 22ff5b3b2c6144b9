tree-repeat: the mirroring step of the tree stage
=================================================

The tree stage ends with a legalization and a mirroring step that flips cells about their vertical axis where that shortens their nets, and the shift hold stage does the same after its hold repair. In route-12, route-13 and route-14 the tree stage wrote 7 or 8 cells in another orientation from one clean build to the next (record route-13-14). We ran the tree stage again and again from one stitched database to find the step that does not repeat, and replaced it.

Runs before the fix
-------------------

tree-rep-0 is ten runs of the tree stage, one at a time at ``FLOW_THREADS=6``, each from route-14's ``4_1_stitch.odb`` into a results folder of its own. A copy of ``flow/scripts/cts.tcl``, not committed, also dumped every instance (name, master, location, orientation and the net on each pin) after the tree, after the first legalization, after timing repair and after the second legalization, and wrote the database before the second legalization and before the mirroring step.

Every dump up to the second legalization was the same in all ten runs, and so were the databases written before the mirroring step, byte for byte (one ``md5sum``). The ten ``4_2_tree.odb`` files written after it had ten different checksums. The step flipped a different number of cells each time from the same wire length::

   [INFO DPL-0020] Mirrored 17634 instances
   [INFO DPL-0021] HPWL before          202749.2 u
   [INFO DPL-0022] HPWL after           198976.4 u
   [INFO DPL-0023] HPWL delta               -1.9 %

Across the ten runs and route-14 only orientations differed, never a master, a place or a net. Any two of the 11 databases differed in at most 12 cells, and 15 cells took part in all: 12 hold buffers (eight in the column at the west edge at x = 2.27 um, a chain of two in adjacent rows at x = 98.6 um and two near x = 118 um) and three cells of the lane 1 log2 and encode access logic. In every database exactly one of the chained pair (``hold7947`` driving ``hold6879``) was flipped, in six of them the one and in five the other, which fits a tie that goes to whichever cell the step reaches first. The worst setup and hold slack at the end of the stage were the same in all ten runs.

The mirroring step alone
------------------------

``optimize_mirroring`` was then run alone in a fresh process on the database saved before it in the first run, three times with ``set_thread_count 1``, three times with 6 threads, and three times with 6 threads after the Liberty files, the constraints and the placement parasitics had been loaded as in the stage. All nine runs flipped 17,636 cells and gave the same orientations, a figure that no run of the whole stage reached. The step therefore repeats in a fresh process whatever its thread count, and its result depends on what the process did before it. In the stage it follows the tree builder, the design repair and four timing repairs, all with 6 threads. This fits a tie-break that follows the memory addresses of the placer's objects, which would also explain why two runs of the whole stage on one thread agreed (run tree-1t). We did not read the placer's source, which is not installed.

Fix
---

Both stages now call ``mirror_cells`` (``flow/scripts/mirror.tcl``) in place of ``optimize_mirroring``. It visits every placed core cell in order of instance name, in two passes, and flips a cell only when the sum of the x extents of its nets gets strictly shorter, so ties stay unflipped. Pins sit at the average centre of their shapes, which gives exactly the placer's wire length before the step (202,749.2 um). Nothing in it depends on memory addresses or threads. It takes about 6 s against 1 s for the placer's step. The second pass adds about 112 um to the gain, and the count of flips takes in both passes.

Runs after the fix
------------------

The stage run again from ``4_1_stitch.odb`` ten times with the fix (tree-rep-1) wrote the same ``4_2_tree.odb`` every time, byte for byte::

   mirroring: 16612 flips, HPWL 202749.2 um to 198913.9 um (-1.89%)

===  ==============  ================  ============  ===========  =============  ================  ============
Run  Flipped (0)     HPWL (0) (um)     Differ (0)    Differ r-14  Flipped (1)    HPWL (1) (um)     Differ (1)  
===  ==============  ================  ============  ===========  =============  ================  ============
1    17,634          198,976.4         0             6            16,612         198,913.9         0
2    17,635          198,977.0         7             5            16,612         198,913.9         0
3    17,635          198,976.6         9             9            16,612         198,913.9         0
4    17,634          198,976.4         4             8            16,612         198,913.9         0
5    17,633          198,976.6         9             7            16,612         198,913.9         0
6    17,633          198,976.2         7             9            16,612         198,913.9         0
7    17,632          198,976.1         10            4            16,612         198,913.9         0
8    17,637          198,977.0         3             9            16,612         198,913.9         0
9    17,631          198,975.5         9             7            16,612         198,913.9         0
10   17,632          198,976.5         8             12           16,612         198,913.9         0
===  ==============  ================  ============  ===========  =============  ================  ============

Columns marked (0) are from tree-rep-0, before the fix, and those marked (1) from tree-rep-1, after it. Differ counts the cells in another orientation than in the first run of the same set, or than in route-14 (r-14). HPWL is after the mirroring step, from 202,749.2 um before it in every run. The ten databases before the fix had ten checksums, the ten after it one. The fixed stage's database differs from route-14's in 3,226 orientations and nothing else, because ``mirror_cells`` visits the cells in another order than the placer's step and takes flips that it left.

======================  =====================  =====================
End of the tree stage   Before the fix         After the fix
======================  =====================  =====================
Gain of the step        -3,772 to -3,774 um    -3,835 um (-1.89%)
                        (-1.86%)
Setup slack (func)      +15.55 ps              +15.55 ps
Hold slack (func)       +11.28 ps              +11.47 ps
TNS                     0                      0
======================  =====================  =====================

The wire lengths before the fix are the placer's figures, after it the stage's own, which start from the same 202,749.2 um. On a trial with one pass only, the placer measured the result at 199,024.9 um and ``mirror_cells`` at 199,026.2 um, so the two measures agree within 1.3 um.

Slack is from ``report_worst_slack`` at the end of the stage on placement parasitics, in ``func`` with the BIST select free, over both corners.

The shift hold stage, run three times from the first fixed ``4_2_tree.odb``, wrote the same ``4_cts.odb`` every time, byte for byte. It inserted 314 hold buffers (313 in route-14) and ended with hold slack +15.01 ps in shift (route-14 +15.00 ps)::

   mirroring: 16802 flips, HPWL 203037.9 um to 199152.0 um (-1.91%)

route-14's shift hold stage mirrored 17,817 cells, from 203,032.2 um to 199,207.2 um.

Global routing, run twice from that ``4_cts.odb``, wrote the same ``5_1_global_route.odb`` both times, byte for byte, and the two logs differ only in run times. It ended with setup slack +3.81 ps, hold slack +11.16 ps and 322,732 um of global route (route-14: +3.74 ps, +10.99 ps, 322,802 um).

Mirroring and the legalizer
---------------------------

``detailed_placement`` puts every cell back in the orientation of its row, even one that it does not move. In route-14's global routing stage it moved nothing and still raised the wire length from 199,207.2 um to 203,032.2 um, exactly the figure before the shift hold stage's mirroring. The flips of the tree and shift hold stages therefore reach the routed layout only through the hold repair and the first global route that follow them, and the routed cells stand in their rows' orientation. This is unchanged here. Flipping after the last legalization of the global routing stage would shorten the routed wire by about 1.9%, but that changes the routed layout of the release and needs a full build and sign-off.

Not checked
-----------

- No clean build was run with the fix, and nothing after global routing was run, so sign-off, the views and the rebuilt check are not shown to repeat yet.
- Detailed placement and the two repair stages before the tree still call ``optimize_mirroring``. Their databases agreed in route-12, route-13 and route-14. Detailed placement from route-14's ``3_1_global_place.odb`` and the ``func`` repair from its ``3_2_detail_place.odb``, three runs each at 6 threads, wrote route-14's own databases byte for byte (13,608 and 13,609 cells mirrored). The ``func_mbist`` repair was not rerun. These stages run the step after far less work than the tree stage, which may be why it repeats there, but they kept the same hazard, so commit fec6f93 gave them ``mirror_cells`` too, and no stage of the flow calls ``optimize_mirroring`` now.
- The runs before the fix used the copy of the stage with dumps, whose extra work changes the process's memory, so their counts (17,631 to 17,637) differ from route-14's 17,630. The runs after the fix used the committed stage.
- Detailed routing and the final stage were not rerun from the fixed databases.

Commands
--------

Each run copied ``4_1_stitch.odb`` (or the input of the stage) and ``clock_period.txt`` into ``build/det/<run>/results/asap7/romblon/base/`` and ran the stage with the command line that make uses, with the work folder moved::

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/det/<run> \
     FLOW_VARIANT=base NUM_CORES=6 DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*' \
     run RUN_SCRIPT=flow/scripts/cts.tcl RUN_LOG_NAME_STEM=4_2_tree

The databases were compared by ``md5sum`` and by an instance dump written with ``openroad -exit`` from a short Tcl loop over ``getInsts`` (name, master, ``getLocation``, ``getOrient`` and the net of every pin, sorted by name), compared line by line. The dump and comparison scripts are not part of the flow and are not committed.
