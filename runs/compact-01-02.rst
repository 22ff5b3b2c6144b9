route-21, compact-01 and compact-02: the derivative in a fifth less area
=========================================================================

The derivative ``romblon_compact`` is revision 2's netlist laid out by the shared stages with the settings of ``flow/settings/compact.mk``: 352 core rows (die 198.72 x 99.36 um), keep-outs of 2.16 um on the macros' pin side and 0.54 um on the other sides, a placement density of 0.76 and the release's bands, channels and spare reach. Every run below used 8 threads for the derivative and 6 for revision 1, at the commits named.

route-21: revision 1 with the shared stages
-------------------------------------------

Moving the settings into files of their own changed the floorplan, macro, grid, tap, placement, spare, tree and check scripts, so revision 1 was rebuilt with them from the floorplan on (synthesis had no changed input) at commit 6cb7d79, and ``make eco1`` was run on that database. Both equal the release's clean build route-20::

   BUILDS AGREE: 28 files                    (make compare-builds OTHER=route-20)
   RUNS AGREE: 36 files                      (make eco1-compare OTHER=route-20's ECO results and reports)

The views of revision 1 in that comparison are route-21's inputs from the earlier build, not rebuilt, because no view stage changed and their database was byte for byte the release's. The clean build route-22 rebuilt every file from an empty folder.

compact-01: the trial
---------------------

The trial ran to global routing before the floorplan was fixed (design review X-1). The row cut left 12,133 um2 of rows for 7,910 um2 of cells, 65.2% at the floorplan against 49.6% in the release. The timing figures are the flow's own, which read pessimistic against sign-off (route-20: +3.8 ps at global routing, +28.5 ps at sign-off)::

   3_1_global_place   worst slack max 24.29  (release 38.18)
   3_place            worst slack max 21.30
   4_2_tree           worst slack max 6.08   (release 15.55), 5,030 hold buffers (release 5,098)
   5_1_global_route   worst slack max 0.63   (release 3.81), min 10.43 (release 10.20), no overflow

======  ==========  ==========  =========  =========
Layer   Resources   Demand      Usage      Release
======  ==========  ==========  =========  =========
M2      378,397     123,871     32.7%      26.0%
M3      499,098     160,522     32.2%      25.8%
M4      398,544     32,850      8.2%       6.5%
M5      420,234     25,329      6.0%       4.5%
M6      355,447     38,952      11.0%      6.9%
M7      360,527     2,218       0.6%       0.2%
======  ==========  ==========  =========  =========

The congestion map (``runs/compact_congestion.png``, ``scripts/congestion_map.py``) showed its highest usage on M2 and M3 along the pin columns of the tall macros, on M4 at the west edge of the log2 macros and in a horizontal band through the middle band, and on M5 west of the north and south encode columns. No GCell of the router's own count overflowed, so the density stayed at 0.76 and no padding or blockage was set. The static drop estimate on the first placed database read 2.37% on VDD against 1.76% for the release by the same script (the timer's default activity and each macro at its route-11 workload power), highest on the rows between the encode macros, which reach one M5 strap pair. Sign-off on the workload later read 1.20%, so the grid was left as planned.

The trial was then routed to the end with the same settings. Detailed routing ended with no violation, and a sign-off run with ``--record`` passed 29 checks with setup +17.3 ps at SS, hold +3.4 ps at FF and a drop of 1.20%, and failed one::

   ERROR faults       8 of 10 items passed, 424 s
         error shifted_liberty_arc: the command fails without the fault: VIEWS FAIL: ... SS, slow (HB1xp67_ASAP7_75t_R, 8 fF):
         ... ring_in_data[7] setup rise 2681.17 ps against 2679.77 ps

The view check read the SS model of ``ring_in_data[7]`` 1.4 ps better than the flat netlist with the slow driver. The tree stage's hold repair had left the first buffer on that pin's net 15 um south of the pin, at (91.15, 84.24) um, where the rows beside the pin were full when it was inserted, so the pin carried 17.5 um of wire (2.5 um in the release). The slow driver's edge on that wire falls outside the models' range. ``ring_in_frame`` had the same 18 um, and eight input pins in all had their first cell more than 6 um away.

compact-02: port cells at their pins
------------------------------------

The global routing stage now moves every cell on an input port's net that stands farther than the variant's ``PORT_CELL_REACH`` (6 um for the derivative, none for revision 1) to its pin and legalizes it, ahead of global routing and its repair (commits fea027b and 2c2ff27). compact-02 reran the derivative from global routing. The new setting changed the variant's stamp, and the stages before global routing, which read no changed setting, were marked current with ``make -t`` instead of being run again. The clean build route-22 ran them all::

   port cell hold3275 of ring_in_data[7] moved from (91.15, 84.24) um
   port cell hold3139 of ring_in_frame moved from (94.77, 89.10) um
   port cells moved: 8

Sign-off of ``romblon_compact`` with ``--record`` at the code of commit 2c2ff27 ended in SIGNOFF PASS with 30 checks passed (frozen, antenna, levels and record not applicable), and ``make check-views-compact`` passed with no port better than flat by over 0.5 ps in any case. Every own script passed on the derivative: the four-state reset check, scan shift (8 chains, 3,324 cycles) and scan capture (660 of 660 macro inputs observed, no unknown bit), the floorplan check on the global-placed and legalized databases (15 of 15), the target check (6 of 6, 71.0% routed, chains of 830 and 831) and the router markers (106 and 22, every one on a cut of its run).

=====================================  ============  ============
Sign-off figure                        compact-01    compact-02
=====================================  ============  ============
Setup at SS                            +17.3 ps      +18.3 ps
Hold at FF                             +3.4 ps       +4.6 ps
Clock-pin slew at TT                   38.1 ps       44.9 ps
Static drop, VDD                       1.20%         1.20%
Wire                                   226,204 um    226,290 um
Placed cells                           63,132        63,129
Faults                                 8 of 10       10 of 10
=====================================  ============  ============

Not checked: the drop with the macros' real power views (they have typical views only), DRC outside the 56 windows that sign-off chooses, and hold inside a top level, where the derivative keeps 4.6 ps at FF against revision 2's 6.7 ps.

route-22: the clean build of release 1.3
----------------------------------------

route-22 was ``make signoff FLOW_THREADS=6`` at commit a3b3c34 in a fresh clone with an empty build folder. It synthesized revision 2's RTL, built revision 1 and the derivative side by side, ran the metal-only change, and signed off the three levels side by side in 110.5 minutes::

   SIGNOFF PASS romblon: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS romblon_eco1: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS romblon_compact: 31 passed; not applicable: frozen, antenna, levels

Every own script passed at every level: the view read-back, the four-state reset check, scan shift and scan capture, the target checks, and for the derivative the floorplan check on its global-placed and legalized databases. Its files against the pilots:

- Revision 1 against route-20, the clean build of release 1.2: ``BUILDS AGREE: 28 files``, every view rebuilt.
- Revision 2's ECO results and reports against route-20's: ``RUNS AGREE: 36 files``. Its synthesis and its LEF, Liberty models, netlist, SDC and spare list are byte for byte route-20's.
- The derivative against compact-02: 27 of 28 files equal, every database from ``3_place.odb`` to ``6_final.odb``, the netlist, DEF, SPEF, GDS and every view among them. The synthesized netlist differs only in the source paths that Yosys writes into its attributes, because compact-02's build folder is a link into a cache folder. route-22's netlist equals route-20's synthesis of the same RTL byte for byte.

``signoff run --release`` on route-22's databases at the same commit (route-22r) ended in SIGNOFF PASS at all three levels with nothing open, in about 40 minutes with the three side by side.
