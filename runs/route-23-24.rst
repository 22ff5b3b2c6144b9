Runs route-23 and route-24: clean builds of releases 1.4 and 1.6
===================================================================

route-23 is ``make signoff FLOW_THREADS=6`` of release 1.4 in a fresh clone with an empty build folder, and route-24 the build of every level of release 1.6 in another. Both ran on one machine side by side from their first stage.

route-23: release 1.4
---------------------

The clone started at commit 0beb95d, whose hold ECO gave a short west input a cell change on its path before any buffer of its own, and took commit c245d81 before the speed grade's hold stage began. Revision 1 and the derivative were built side by side, then the metal-only stage and the speed grade.

The speed grade's hold ECO found the same 104 endpoints as speed-05 and left ``port_data[54]`` at -6.0 ps after repair. In the first pass (commit 0beb95d) the fine-delay step changed no cell, because each short input had one ``BUFx2_ASAP7_75t_R`` of hold repair on its path and no slower or smaller cell of that family exists. A probe on the same extracted database timed every drive of the family::

   PROBE u_stream_in/port_data[50]$_DFF_P_/D hold -2.540468 setup 28.179792
   PROBE     BUFx4_ASAP7_75t_R hold 4.51 setup 24.85
   PROBE     BUFx24_ASAP7_75t_R hold 5.23 setup 20.31

With every drive allowed (c245d81) the step gave ``port_data[48]``, ``[50]`` and ``[54]`` a ``BUFx24_ASAP7_75t_R`` each (+4.5, +5.2 and +5.5 ps of hold, +20 to +21 ps of setup by the stage's timer), and sign-off found no failing timing item at any corner: ``nothing fails under the pending row romblon_1g2:slack:hold/*/SS: remove the row``. The view read-back then failed. With the read-back's slow driver (HB1xp67, 8 fF) the BUFx24's 2.2 fF slowed the pin's edge beyond the models' range::

   FAIL: SS, slow (HB1xp67_ASAP7_75t_R, 8 fF): model against the flat netlist, slack in ps: 5 figures read better than flat by more than 0.5 ps, the largest pix_in_data[54] setup rise -5.68 ps against -14.38 ps

Commit da8adbf keeps each candidate's input capacitance within 10% of the cell's own, which allows ``BUFx4_ASAP7_75t_R`` (0.51 fF against the BUFx2's 0.51 fF), and the speed grade was built again from the hold stage in the same folder.

In the first sign-off pass the four levels' checks ran side by side with route-24's flows, and the read-back of the views timed out at revision 1 and revision 2 (``readback_flat.tcl ... timed out after 600 seconds``) inside the ``faults`` check. Both levels were signed off again on the same databases with less load.

With the BUFx4 cells the stage's timer read ``port_data[48]``, ``[50]`` and ``[54]`` at +3.0, +4.5 and +2.8 ps of hold and +26.7, +24.8 and +27.9 ps of setup, and no endpoint got a buffer of its own. Commit 65216dc holds the views of that build.

=====================  ==========================  ==================================================================
Level                  Sign-off                    Run
=====================  ==========================  ==================================================================
``romblon``            SIGNOFF PASS, 30 checks     again on the first pass's databases, ``--out build/signoff-r``
``romblon_eco1``       SIGNOFF PASS, 31 checks     again on the first pass's databases, ``--out build/signoff-eco1-r``
``romblon_compact``    SIGNOFF PASS, 30 checks     first pass
``romblon_1g2``        SIGNOFF PASS, 30 checks     after the hold stage and the views were built again, commit 65216dc
=====================  ==========================  ==================================================================

Revision 1 reads as released: setup +28.5 ps at SS, hold +6.8 ps at FF, 63,314 cells, drop 1.16%, and the derivative as compact-02 (+18.3 ps, +4.6 ps). The speed grade has setup +8.2 ps and hold +0.9 ps, both at SS, with 64,463 cells, drop 1.39%, 111.1 mW and a clock-pin slew of 40.6 ps. Our own scripts passed at every level: the view read-back, the pin check, the four-state reset check, scan shift and capture, the target and floorplan checks. Revision 1's and the derivative's clock report and mode power were stopped before their end when the first pass was stopped, and were not run again. The build was not compared with route-22, whose folder was not kept.

route-24: release 1.6
---------------------

The clone started at commit d320827 of the reset and crossing mends and took the later commits of the release, which change no RTL, as they landed. The speed grade ran first, then revision 1 beside it.

Revision 2's metal-only stage stopped on the new revision 1 at its first check::

   FAIL: read_value[30] is loaded by a OAI21x1_ASAP7_75t_R, not an AO21

The stage finds its gates by the shapes that release 1.1's synthesis chose. Revision 2 was then laid out from its own netlist with ``VARIANT=rev2`` (commit 8393c35).

The rest of the build ran level by level with the stages of ``make signoff``, each level's views committed from the build before its ``signoff run``, which was made with ``--record`` because every layout is new. Revision 1's first sign-off failed one item, hold in shift at FF (``ring_in_data[4] to u_ring/in_data[4]``, -3.4 ps, 5 of 20,610 endpoints). In shift the ring registers take ``core_clk`` through the clock mux about 30 ps after the port register that the ring ports' budgets count from, and the shift hold stage repairs on placement estimates. The shift hold ECO (commit 1e33585) found five register inputs under 5 ps on its extraction (``u_ring/in_data[4]`` at +1.6 ps, four more and the first stage of the core reset synchronizer), gave each a BUFx2 and routed every net again with no violation. Its extraction read these paths about 5 ps better than sign-off (``u_ring/in_data[4]`` +1.6 ps against -3.4 ps), so ``ring_in_data[0]``, which it read above 5 ps and left alone, is now revision 1's worst hold at +0.5 ps in shift at FF. Revision 2's first sign-off failed its two faults of used spare cells, which the new layout does not have (removed in commit 1db4424), and its record. The speed grade's hold stage had run with the script of c245d81 and found no short endpoint, so it was marked current for the script of da8adbf by ``make -t``.

=====================  ==========================  =========================================================
Level                  Sign-off                    Figures
=====================  ==========================  =========================================================
``romblon``            SIGNOFF PASS, 29 checks     setup +40.1 ps at SS, hold +0.5 ps in shift at FF, 62,631 cells, drop 1.16%
``romblon_eco1``       SIGNOFF PASS, 29 checks     setup +42.5 ps, hold +7.5 ps at FF, 62,313 cells, drop 1.17%
``romblon_compact``    SIGNOFF PASS, 29 checks     setup +41.6 ps, hold +4.6 ps in shift at FF, 62,116 cells, drop 1.13%
``romblon_1g2``        SIGNOFF FAIL on ``slack``   setup -28.7 ps at SS (74 west inputs), hold -0.7 ps at FF (one scan link)
=====================  ==========================  =========================================================

The speed grade's worst path at SS::

   0.6500    0.9699 v input external delay
   0.0221    0.9946 v hold8923/Y (BUFx2_ASAP7_75t_L)
   0.0279    1.0224 v hold8665/Y (BUFx2_ASAP7_75t_R)
   0.0284    1.0509 v input456/Y (BUFx2_ASAP7_75t_R)
   0.0283    1.0792 v hold8666/Y (BUFx2_ASAP7_75t_R)
             1.0910 ^ u_stream_in/port_data[58]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The budget counts from ``u_lane0/u_encode_r/position_23[7]``, whose clock arrives at 320 ps, while the west port registers' branch arrives at 258 ps, and three hold buffers add 85 ps. The misses stand in ``tb/pending``. Release 1.4's speed grade (route-23) meets both on its own netlist. The west port branch and the hold ECO were not worked again for the new netlist in this release.

Our own scripts passed wherever they ended: the view read-back, the four-state reset check and the pin check at every level, scan shift and capture and the target and floorplan checks at revisions 1 and 2 and the derivative. The speed grade's scan simulations, target and floorplan checks and every level's clock report and mode power had not ended when the release was written. ``make VARIANT=... early check-floorplan`` passed on every level's placed database (SIGNOFF PARTIAL with 4 checks passed, and no floorplan item failed).

Not run: one ``make signoff`` from a clean checkout of the final commit, a second build for repeatability, and the comparison with route-23 of the levels whose RTL changed (none is expected to match).

