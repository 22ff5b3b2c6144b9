spares-01 and spares-02: spare cells in the base layers
=======================================================

Release 1.0 had no spare gates, so any logic fix after it would have needed a new placement. The flow now has a stage of its own between global placement and detailed placement, ``flow/scripts/spares.tcl``, which writes ``3_1b_spares.odb``. Every later database keeps its name. spares-01 is ``make final FLOW_THREADS=6`` at commit 9aa3f20 on route-14's build folder. It redid the flow from the floorplan, because the constraint check that the floorplan stage sources had changed, and global placement gave a database identical to route-14's, byte for byte. spares-02 is the same command at commit b66f159, which redid the flow from the spare stage. The figures below therefore show what the spares alone changed.

What was inserted
-----------------

The stage found the rows, the macros and the core by query, put 24 cluster sites on three lines of 8 columns (one line along the middle of each third of the core height), moved the sites that fell on a macro to the nearest row, and then added 8 clusters where rows in the channels between the tall macros were still out of reach::

   spare clusters: 32, 8 columns, every row within 22.4 um of a cluster centre
   spare cells: 768 gates, 32 scan flops, 144 tie cells, 96.3 um2

Each cluster holds 24 LVT gates (4 INVx2, 3 BUFx2, 1 BUFx4, 3 NAND2x1, 3 NOR2x1, 2 AOI21x1, 2 OAI21x1, 1 AOI22x1, 1 OAI22x1, 2 XOR2x1 and 2 AO22x1 as multiplexers), and every other cluster two SDFHx1. One TIELO ties the inputs of every six cells, and the outputs are open. The gates, tie cells and tie nets are dont_touch, the flops are not. The 944 spares are 1.5% of the 63,310 routed cells and add 96.3 um2 of cell area.

Placement and global route against route-14
-------------------------------------------

Detailed placement legalized the clusters with the rest. Its design repair resized and buffered exactly what it did in route-14 (3 cells resized, 135 buffers on 4 nets), so no tie net was buffered. Legalized wire length rose by 0.45%, from 183,290 um to 184,114 um. The tree builder found the same 13 clock nets with the same sink counts as in route-14, so no spare flop joined a tree, and the stray-sink step moved 10 registers in both runs. The scan stitcher built the same 8 chains of 830 and 831 flops.

Slack is the worst over both corners, as each stage's log gives it, on estimated wires, with the clocks ideal before the tree.

=========================================  ==================  ==================
Figure                                     route-14            spares-02
=========================================  ==================  ==================
Setup, global placement                    +38.18 ps           +38.18 ps
Setup and hold, detailed placement         +35.51, +0.39 ps    +35.51, +0.39 ps
Setup and hold, after the repair stages    +35.51, +0.39 ps    +35.51, +0.39 ps
Placed timing report, SS setup, FF hold    +35.5, +0.4 ps      +35.5, +0.4 ps
Setup and hold, after the tree             +15.55, +11.28 ps   +15.55, +11.28 ps
Hold in shift, after its repair            +15.00 ps           +15.00 ps
Hold buffers, tree and shift stages        5,099 and 313       5,098 and 309
Setup and hold, global route               +3.74, +10.99 ps    +3.74, +10.20 ps
Global route overflow                      0                   0
Global route wire length                   322,802 um          324,365 um
Global route demand, M2 to M7              12.57%              12.62%
Static drop estimate at placement, VDD     1.76%               1.76%
Static drop estimate at placement, VSS     1.70%               1.70%
Cell power estimate at placement           77.7 mW             77.8 mW
=========================================  ==================  ==================

The spares cost no slack before routing, and global route lost 0.8 ps of hold, which its repair met with 2 hold buffers. Wire length grew by 0.5%, from the 144 tie nets and the cells pushed aside in legalization, and no layer overflowed. The drop estimate (``make reports``, 3_7_report_ir) did not move in its third digit, because the spares do not switch.

Sign-off
--------

The sign-off run of spares-01 stopped at once in every check that reads the final netlist with Yosys::

   ERROR rtl          0 of 1 items passed, 10 s
           error run: yosys exited with 1: .../layout/final.v:75174: ERROR: Cannot add cell `\spare_lane0_0_tie_0' because a signal with the same name was already created at .../layout/final.v:1810.7-1810.26!

Each tie net had the name of its tie cell, as the hold buffers had in route-09. The tie nets are now named ``spare_<band>_<cluster>_low_<n>`` (commit b66f159), and spares-02 rebuilt from the spare stage. Its spare list was the same file as spares-01's. ``signoff run signoff/romblon.toml -j 6 --out build/signoff-spares`` on spares-02 passed 29 checks and failed two::

   FAIL  rebuilt      2 of 8 items passed, 0 s
           fail views/romblon_func_SS.lib: 86 entries differ from build/views/romblon_func_SS.lib: romblon/pix_out_ready/timing/fall_constraint/values (170.78661 against 173.77187), ...
   ERROR faults       6 of 7 items passed, 591 s
           error slvt_cells: the fault's build failed, which is no catch (...): [ERROR ODB-0368] Attempt to change master of dont_touch instance spare_lane1_1_buffer_0
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL romblon (not signed off): 29 passed; failed: rebuilt, faults; not applicable: frozen, antenna, levels

The committed LEF and spare list equalled the built ones. The six Liberty models differ from route-14's committed models in 49 to 86 entries each, because the routing changed around the clusters. They are left as they are until the views of release 1.1 are committed. The planted SLVT fault swapped every third cell to SLVT, the dont_touch spare gates among them, which the database refuses. It now leaves dont_touch cells alone (commit 097f975), and on spares-02's database it swapped 20,669 of 62,005 cells and the target check failed with ``FAIL slvt share: 20669 of 63310 cells, 32.65%``. The new fault ``spare_register`` renames a lane 0 register to ``spare_lane0_0_flop_9``. The target check passed without it and failed with it, and so did the scan shift and capture tests with their own faults::

   spare_register pass the command exited with 1 and printed 'FAIL spares'
   broken_scan_chain pass the command exited with 1 and printed 'SCAN FAIL'
   broken_scan_observe pass the command exited with 1 and printed 'SCAN CAPTURE FAIL'

Every check that the tied spare flops could upset passed with the same items as route-14: ``equiv`` and ``rtl`` proved the same registers and outputs, ``constrained`` found no unclocked register, ``clocks`` counted the same 6,662 clock pins, and ``structure``, ``electrical``, ``placement`` and ``gatesim`` passed. So sign-off needs no entry for spares on this kit.

========================================  ===============  ===============
Figure (sign-off)                         route-14         spares-02
========================================  ===============  ===============
Setup slack, SS                           +30.5 ps         +28.7 ps
Hold slack, FF                            +6.8 ps          +7.5 ps
Static drop, VDD and VSS                  1.16%, 1.12%     1.16%, 1.12%
Clock-pin slew at TT                      42.2 ps          45.5 ps
Port-register skew, SS                    26.8 ps          27.2 ps
Power on the workload                     92.6 mW          92.6 mW
Wire length                               234,279 um       235,291 um
Routed cells, cell area                   62,369, 8,330    63,310, 8,426
DRC, LVS, router violations               0, pass, 0       0, pass, 0
========================================  ===============  ===============

Setup at SS lost 1.8 ps, within the spread of the flow's own final report between spares-01 (+31.8 ps) and spares-02 (+28.7 ps), whose placements differ only in the tie net names. The record check holds its figures to 2%, and all 22 stayed within it.

Our own checks
--------------

On spares-02 the target check found the 944 ``spare_`` instances equal to the committed list, with inputs tied, outputs open and gates dont_touch, and the 6,646 other registers on 8 chains of 830 and 831::

   PASS scan flops: 6646 registers, all SDFH and on a chain
   PASS spares: 944 spare_ instances (32 flops) equal the 944 of views/romblon_spares.csv, inputs tied, outputs open, gates dont_touch

The spare list stage of ``make views`` found the same 944 spares, by name and master, as the spare stage had inserted, so no later stage removed, resized or renamed one. Measured on ``6_final.odb``, every cell lies within 3.3 um of its cluster's centroid, and every fourth row within 22.2 um of a centroid.

The other scripts passed on spares-02, each leaving out the 32 spare flops::

   SCAN netlist .../6_final.v, 6646 scan flops and 32 spare flops; .../scan_chains.txt: 8 chains, 6646 stages
   SCAN PASS 8 chains, 3324 cycles at 10.0 ns
   SCAN CAPTURE PASS 16 patterns, 660 of 660 input pins observed on 16 macros, 0 unknown bits in 106336 unloaded, 6646 scan flops on 8 chains, 32 spare flops left out
   XCHECK PASS 330 cycles judged

The placed floorplan check (``make check-placed``) passed its 13 items, and ``make ci-flow`` passed: the early sign-off run on the global placement (5 checks) and the floorplan check (13 items). CI stops before the spare stage, so it does not see the spares.

After the fix of the SLVT fault, ``signoff run --only faults`` on spares-02 passed 7 of 7.

Not run
-------

* The whole sign-off run was not repeated after the fault fix, so its verdict stands at rebuilt and faults failing, with faults since passing alone.
* The Liberty models and the recorded figures were not renewed. The models differ from the build, and the record check passed.
* ``make check-views``, ``make clock-report`` and ``make mode-power`` were not run, and the pictures were not redrawn.
* No spare was connected in a trial metal-only change.
