route-16 and route-17: release 1.1 and two clean builds
=======================================================

Release 1.1 adds the spare cells (record spares-01), replaces the placer's mirroring step with our own in every stage (record tree-repeat) and writes the timing models in two sessions a corner (record views-02). The RTL did not change.

route-16, the pilot
-------------------

route-16 is ``make final``, ``make views`` and ``make update-views`` at the code of commit 4560e99, in a build folder that held route-14's databases. Synthesis was kept, since its sources had not changed, and every stage from the floorplan on was redone, because the constraint check in ``flow/scripts/checks.tcl`` had changed. The flow took 37.6 minutes from the floorplan to the GDS at six threads, and the views 13.8 minutes. Detailed routing ended with no violation.

``signoff run signoff/romblon.toml --record`` on it, with its views in ``views/``, ended in SIGNOFF PASS in 20 minutes and wrote the figures that ``runs/signoff.csv`` now holds::

   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  faults       8 of 8 items passed, 551 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS romblon: 30 passed; not applicable: frozen, antenna, levels, record

Our own scripts passed on the same database::

   XCHECK PASS 330 cycles judged
   SCAN PASS 8 chains, 3324 cycles at 10.0 ns
   SCAN CAPTURE PASS 16 patterns, 660 of 660 input pins observed on 16 macros, 0 unknown bits in 106336 unloaded, 6646 scan flops on 8 chains, 32 spare flops left out
   PASS spares: 944 spare_ instances (32 flops) equal the 944 of views/romblon_spares.csv, inputs tied, outputs open, gates dont_touch
   6 passed, 0 failed
   186 ports compared, better than flat by at most 0.5 ps, worse by at most the ceiling and 0.5 ps
   VIEWS PASS

The view check read the models at SS, TT and FF in the three cases. No port read better than the flat netlist by more than 0.01 ps, and the flat netlist agreed with the sign-off run within 0.01 ps at SS and FF. The largest pessimism was 15.2 ps, for input setup at SS with ideal edges. Commit 4560e99 took route-16's Liberty models, its spare list and its recorded figures. ``signoff run signoff/romblon.toml --release`` on route-16's database at that commit (route-16r) took 22 minutes::

   PASS  faults       8 of 8 items passed, 510 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS romblon: 31 passed; not applicable: frozen, antenna, levels

The pictures ``runs/placed.png``, ``runs/routed.png`` and ``runs/ir_map.png`` were drawn from route-16 by ``make pictures``.

route-17a and route-17b, two clean builds
-----------------------------------------

route-17a and route-17b are ``make signoff FLOW_THREADS=6`` at commit 4560e99, each in a fresh clone of its own with an empty build folder, started together and run side by side. They took 95 and 96 minutes, 43 of them to the GDS and 14 for the views. Both sign-off runs ended in SIGNOFF PASS, with the rebuilt check finding the committed views equal to the ones they had built and the record check within route-16's figures::

   PASS  rebuilt      8 of 8 items passed
   PASS  faults       8 of 8 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS romblon: 31 passed; not applicable: frozen, antenna, levels

Our own scripts passed in both, as in route-16::

   VIEWS PASS
   XCHECK PASS 330 cycles judged
   SCAN PASS 8 chains, 3324 cycles at 10.0 ns
   SCAN CAPTURE PASS 16 patterns, 660 of 660 input pins observed on 16 macros, 0 unknown bits in 106336 unloaded, 6646 scan flops on 8 chains, 32 spare flops left out
   6 passed, 0 failed

``scripts/compare_builds.py`` (``make compare-builds``) compared the two build folders, and route-16's with route-17a's, file by file. Both comparisons found every file the same::

   SAME flow/results/asap7/romblon/base/4_2_tree.odb (same bytes)
   SAME flow/results/asap7/romblon/base/6_final.def (same bytes)
   SAME flow/results/asap7/romblon/base/6_final.spef (without its 1 time stamp, bytes differ)
   SAME views/romblon_func_SS.lib (same bytes)
   SAME views/romblon.gds (without its 171 time stamps, bytes differ)
   BUILDS AGREE: 28 files

The 28 files are the synthesized netlist, every database from ``3_place.odb`` to ``6_final.odb``, the final netlist, DEF, SPEF and GDS, the scan chain table and every view. Every one is the same byte for byte but the SPEF and the GDS, which differ only in the time that their writers stamp: the SPEF's ``*DATE`` line, and the 171 dates of the GDS library and its cells. With these left out they are the same too. The 116 figures of the three sign-off reports are equal but the bench's simulation time. The same script on route-13 and route-14, which ended with the same netlist, found their tree stage databases different, as record route-13-14 had, which shows that it fails on builds that differ.

``signoff run signoff/romblon.toml --release`` on route-17a's database (route-17r) took 23 minutes and ended as route-16r had::

   PASS  faults       8 of 8 items passed, 545 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS romblon: 31 passed; not applicable: frozen, antenna, levels

Cost of the spares
------------------

Against route-14, release 1.0, the block has 945 more routed cells (944 spares and one other cell), 1.2% more cell area and 0.4% more wire. The spares and the new mirroring step came in together, so a full build cannot tell them apart. spares-02, the spares with the old step, gave setup +28.7 ps and hold +7.5 ps, so most of the 2 ps lost in setup came with the spares.

==========================================  ===============  ===============
Figure (sign-off)                           route-14         route-16
==========================================  ===============  ===============
Setup slack, SS                             +30.5 ps         +28.5 ps
Hold slack, FF                              +6.8 ps          +6.8 ps
Static drop, VDD and VSS                    1.16%, 1.12%     1.16%, 1.12%
Lane clock skew, SS (clock report)          21 to 36 ps      20 to 36 ps
Clock-pin slew at TT                        42.2 ps          44.9 ps
Port-register skew, SS                      26.8 ps          26.7 ps
Power on the workload                       92.6 mW          92.6 mW
Wire length                                 234,279 um       235,238 um
Routed cells, cell area                     62,369, 8,330    63,314, 8,426
Utilization, cells and macros               56.6%            57.0%
DRC, LVS, router violations                 0, pass, 0       0, pass, 0
==========================================  ===============  ===============

The worst paths are the same in both builds. Setup at SS runs from ``u_lane1/u_luma/distance_6[0][1]`` to ``u_lane1/u_luma/total_7[18]``, and hold at FF from ``u_lane0/u_gain/rescale_carry_19[7]`` to the scan input of ``u_control/rank_eol[21]``, in every mode.

Not checked
-----------

- The builds ran on one machine at six threads. Another thread count, or another machine, was not tried.
- No spare was connected in a trial metal-only change.
- The routed cells stand in their rows' orientation, because the legalizer of the global routing stage resets them, so the mirroring gain of about 1.9% of wire does not reach the routed layout (record tree-repeat). Flipping after that legalization was not tried in this release.
