eco1-01 and route-18 to route-20: revision 2 by a metal-only change
===================================================================

Revision 2 is release 1.1's routed database with six spare gates reconnected and only the nets around them routed again. ``make eco1`` runs the stage in five steps, each with its database in the eco1 result folder:

#. ``eco1_patch.tcl`` finds the ready register, the request register of the table loader, the ID bits and the spare clusters by query, connects the named spares and takes their inputs off the ties (``6_1_patch.odb`` and its DEF).
#. ``eco1_scratch.py`` reads that DEF into a scratch database and turns every net but the 17 changed ones into special wiring.
#. ``eco1_guides.tcl`` runs the global router there, so that only the changed nets get guides.
#. ``eco1_route.tcl`` runs the detailed router on a copy of the patched database, in which every other net keeps its wire and has no guide, so the router routes the 17 nets alone.
#. ``eco1_splice.py`` copies their wires into the patched database and holds the wire entries of the other 63,070 nets equal to the release's, and ``eco1_final.tcl`` writes the final database, DEF, netlist and SPEF. The GDS is streamed as the release's.

The stage then compares the two DEF files net by net, the two GDS files layer by layer, and the router's design-rule markers around the changed nets, and times both databases in every mode with one script.

.. image:: eco1_change.png

The picture (``make runs/eco1_change.png``) shows the metal that differs between revision 1's and route-18's GDS, grown by 0.4 um so that it shows: the repeated request running west from the table loader to the ready register on the west edge, and the ID logic beside the ring node.

eco1-01: routed in the special-wiring session
---------------------------------------------

The first version of the stage also ran the detailed router in the scratch database, where it reported no violation, and spliced the wires in. A sign-off run of the level on that database (all checks but coverage, mutants, rebuilt, faults and record) passed 26 checks and failed one::

   FAIL  routing      5 of 7 items passed, 542 s
           fail rules/Corner_Spacing/M2: 2 in .../routing/violations.txt: tag_taken and u_ring/_0935_ at 124.189 56.493 um, tag_taken and u_ring/net1693 at 124.157 56.529 um
           fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: u_ring/_0076_ and u_ring/net1693 at 119.439 70.374 um

Each marker is a corner of a held net too close to a new wire. The detailed router does not check corner spacing against special wiring, so the scratch session could not see them. Two other remedies were tried on a copy of that database and dropped. A spacing rule of twice the default on the changed nets left 6 corner markers instead of 3. Keep-out rectangles at the markers cleared them in two rounds, but only by routing around obstructions that are not in the layout. The stage now keeps the special-wiring session for the global router alone and runs the detailed router where every other net is a normal net with its wire and no guide. The router then routed only the 17 changed nets with no violation, the splice found every other wire unchanged, and a sign-off run of ``routing`` and ``frozen`` on that database passed both.

route-18: the pilot
-------------------

route-18 ran ``make eco1 eco1-synth FLOW_THREADS=6`` at commit 225193d on the build folder of route-16, the release 1.1 database, then ``make -j4 views-eco1``, ``signoff run signoff/romblon_eco1.toml --record`` and our own checks of revision 2. The stage took 23 minutes, 10 of them in detailed routing. Its databases, DEF, netlist, SPEF and GDS equal those of an earlier run of the same scripts in another build folder, file by file (``scripts/eco1_compare_runs.py``, GDS and SPEF without time stamps)::

   same: 63068 of 63068 nets outside the change, connections and wires
   held nets: 63070, wire entries equal to the release's in the patched and the routed database
   DEF CHECK PASSED: only the changed nets differ
   same 5 markers as the release in the box 8485 50803 129449 73901 (dbu)
   GDS LAYERS PASS: only allowed layers differ

Sign-off of the level passed every check but the three that have nothing to judge::

   PASS  frozen       26 of 26 items passed
           note: layer/M2: frozen.except allows 17 changes
   PASS  routing      6 of 6 items passed
   PASS  goals        10 of 10 items passed
   PASS  faults       10 of 10 items passed
   SIGNOFF PASS romblon_eco1: 31 passed; not applicable: antenna, levels, record

The frozen check counted 0 cells added, removed, resized or moved and 17 nets rerouted. Equivalence with the synthesis of the patched RTL passed, and so did the comparison with the RTL. The bench gave ``burst_words_lost`` 0 and ``burst_pixels_per_kcycle`` 1,850, coverage 99.36% of lines and 98.5% of branches, and 30 of 30 and 19 of 20 mutants caught (the survivor is ``u_mbist.drain``, as in revision 1). ``make check-views-eco1``, ``xcheck-eco1``, ``scan-shift-eco1``, ``scan-capture-eco1`` and ``check-targets-eco1`` passed.

==========================================  =====================  =====================
Figure                                      route-16 (revision 1)  route-18 (revision 2)
==========================================  =====================  =====================
Setup at SS, every mode                     +28.495 ps             +28.491 ps
Hold at FF, every mode                      +6.758 ps              +6.741 ps
Clock-pin slew at TT                        44.9 ps                44.9 ps
Wire length                                 235,238 um             235,477 um
Cells after synthesis, routed               57,476, 63,314         57,487, 63,314
Power on the workload, TT (estimate)        92.64 mW               92.64 mW
Static drop, VDD (estimate)                 1.16%                  1.16%
Burst words lost, load in active video      640 of 640 (RTL)       0
==========================================  =====================  =====================

The revision 1 figure of lost words comes from ``+test=burst`` of the patched bench on revision 1's RTL, run once outside sign-off: every burst closed with OVERRUN and ``FIGURE burst_words_lost 640``, because four words sent first fill the queue and their tokens never enter during gapless video. The same test fails in the same way when the new ready term is taken out of revision 2's RTL, which the fault ``ready_ignores_token`` of the level's configuration repeats at every sign-off run.

Not checked: the DRC deck ran on the 56 windows that the sign-off command drew, as for revision 1, and whether those windows hold the new wires was not looked at. The router's own checker found no marker around the changed nets that the release does not have.

route-18r: the release bars
---------------------------

``signoff run --release`` at commit 3e1f1bc, which holds route-18's views and recorded figures, passed both levels with nothing open, ``romblon_eco1`` on route-18's database and ``romblon`` on route-16's, the release 1.1 database on which route-18 was built::

   SIGNOFF PASS romblon_eco1: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS romblon: 31 passed; not applicable: frozen, antenna, levels

The ``record`` check of ``romblon_eco1`` held the run's figures to the rows that route-18 had written.

route-19: make signoff from a fresh clone
-----------------------------------------

route-19 was ``make signoff FLOW_THREADS=6`` at commit 3e1f1bc in a fresh clone with an empty build folder. It built revision 1 from synthesis to the GDS in 44 minutes, then the ECO stage and the synthesis of the patched RTL, and after 70 minutes stopped where the two levels start side by side::

   mv: cannot stat 'build/stamps/views.sha.new': No such file or directory
   make[2]: *** [Makefile:44: build/stamps/views.sha] Error 1
   make[1]: *** [flow/checks.mk:50: signoff-romblon] Error 2
   make: *** [flow/checks.mk:54: signoff] Error 2

Both levels' view stages depend on the same source stamps, which no earlier stage had made in a fresh build folder, so both makes wrote the same temporary file and the second rename failed. The pilot had not shown it, because its stamps already existed. Each stamp is now written through a temporary file named by its writer's process (commit 82f3986), which changes no flow input. route-19's ECO databases, netlist, SPEF and GDS equal route-18's file by file (GDS and SPEF without time stamps).

route-19b: make signoff continued
---------------------------------

route-19b ran ``make signoff FLOW_THREADS=6`` at commit 82f3986 in route-19's folder, which redid nothing of the flow and started at the views of both levels (47 minutes)::

   SIGNOFF PASS romblon_eco1: 31 passed; not applicable: lock, antenna, levels
   SIGNOFF PASS romblon: 30 passed; not applicable: lock, frozen, antenna, levels

The lock check found no locked copy to compare with in that folder. It passed in route-18r. Each level's committed views equalled its rebuilt ones, and every own script passed on both revisions: the view read-back, the four-state reset check, scan shift (8 chains) and capture (660 of 660 macro inputs), the target check (6 used spares on revision 2), and for revision 1 the clock report and the power of both modes. Revision 1's databases, netlist, DEF, SPEF, GDS and views in route-19 equal route-16's in 28 of 28 files (``make compare-builds``), and revision 2's databases, netlist, SPEF, GDS and views equal route-18's, the GDS and SPEF without time stamps.

route-20: make signoff from a fresh clone at the mended commit
--------------------------------------------------------------

route-20 was ``make signoff FLOW_THREADS=6`` at commit 82f3986 in a fresh clone with an empty build folder, 111 minutes from synthesis to the last own check::

   SIGNOFF PASS romblon: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS romblon_eco1: 32 passed; not applicable: antenna, levels

Every own script passed on both revisions. Revision 1's databases, netlist, DEF, SPEF, GDS and views equal route-16's in 28 of 28 files, and revision 2's ECO databases, netlist, SPEF, GDS and its 13 views equal route-18's, the GDS and SPEF without time stamps. The ECO stage has now given the same result in four runs: in the build folder where it was written, in route-18, route-19 and route-20.
