Romblon-HTC releases
====================

Release 1.7
-----------

Release 1.7 adds a test. The bench reads EXPONENT, RESCALE and OPTIONS at all 32 bits and expects 0 above each register's field, as the interface note gives for unused bits. Before, it compared bits 15 to 0 of EXPONENT and 23 to 0 of RESCALE only, so a fault in the ring node's read data that set a bit above either field passed every test. Such a fault in EXPONENT now fails the runs ``test=commits`` and ``test=resets`` at revision 1, revision 2 and the speed grade, and one in RESCALE fails ``test=resets`` at revision 1 (record bench-04). The RTL, constraints, flow scripts and patches are release 1.6's, so every layout is built from the same sources as in release 1.6.

Run route-30, ``make signoff FLOW_THREADS=5`` of commit 5fe13dc in a fresh clone with an empty build folder, ran uninterrupted for 4 h 14 min and ended with exit code 0. Every level ended in SIGNOFF PASS with 30 checks, every one of our own scripts passed at every level, and every sign-off figure equals route-29's (record route-30). Release 1.7 is signed off at commit 5fe13dc.

Release 1.6
-----------

Release 1.6 mends three defects of the shared RTL, so every level carries the mends and every level is laid out anew from its RTL.

What changed and why
~~~~~~~~~~~~~~~~~~~~

- Core reset at the pixel ports. The reset acted on the input port register at the edge at which ``pix_in_ready`` was still high, so a beat was taken into a register that the same edge cleared, and ``pix_out_valid`` was still high at that edge. The synchronizer's output now clears only ``pix_in_ready`` and ``pix_out_valid`` and is the level that the ring sees, and one register later the reset clears the rest of the core. With s and r the first edges that sample ``core_rst_n`` low and high, both ports are registered low at s+2, the logic behind them is reset at s+3 to r+2, and the first input transfer after the reset is at r+4 at the earliest, one edge later than before.
- Held answers. During a core reset the table loader and the memory test controller loaded the table result and the BIST refusal again from state that the reset had cleared, so a dropped word could be reported as stored and a refused start as accepted. The core now acts on no request while it is in reset, and the acknowledge falls only with the request, so an answer stays until the ring has taken it.
- BIST status. BIST_BUSY and BIST_DONE cross in separate synchronizers, so one STATUS read at the end of a test could give 0000 with LOST clear or 0011. The ring holds BIST_BUSY until BIST_DONE or the core reset is seen, and shows LOST from the cycle that first sees the core reset.
- Revision 2 is laid out from its own netlist in revision 1's outline and pins (``VARIANT=rev2``). The metal-only stage of release 1.2 names gates that release 1.1's synthesis chose and does not run on the new netlist. Its scripts stay in the tree and run at commit be6ce65 (release 1.5).
- Tests: unit benches of the four cases (``make unit-bench``, also in CI) and a core reset at five phases of the core period in the bench's ``test=resets``. Each failed on the RTL before the mends (record reset-01-03).
- Revision 1's routed database takes a hold ECO for scan shift (``flow/scripts/shift_hold_eco.tcl``): five register inputs behind input ports, under 5 ps of hold in shift on extracted wires, get a buffer each.
- The speed grade's hold ECO settles the west inputs' hold buffers on extracted wires. On revision 2's new netlist the tree stage's repair left up to three hold buffers on a west input, and 74 inputs missed setup at SS by up to 28.7 ps. The ECO now takes them out one at a time where setup is under 15 ps, puts one back where hold would fall under 5 ps, repairs the other paths to 10 ps and resizes cells on each west path to centre it in its window, and then routes the whole block globally again (record route-25-26).
- A unit bench at the top level runs design review C-1 to C-3: a memory test start during a core reset, the results frame across a core reset, and a ring reset at a waiting commit. It passes on all three RTL sets.
- The shift hold ECO and the hold ECO take the path ends' pins before reading slacks, because a slack query frees the ends. Reading them in the loop crashed revision 1's shift hold ECO once.
- Interface note, table words during video: the bounds on a stall (no word dropped for a stop of up to 4W - 25 cycles, 135 at 1.0 GHz) hold for a stop that begins 2W cycles or more after the previous stop ended. A stop that begins sooner can find slots still busy from the earlier one and drop sooner. The integration note and the plan give the same condition. The RTL is unchanged.

Sign-off
~~~~~~~~

Run route-26 built every level in a fresh clone with an empty build folder, with the stages of ``make signoff`` at 5 threads and each level's ``signoff run`` with ``--record``. All four levels ended in SIGNOFF PASS with 29 checks each. Revision 1, revision 2 and the derivative equal run route-24's builds file by file, except for the build folder's name in the source attributes of revision 2's synthesized netlist, so their figures are route-24's. The speed grade meets setup by +8.5 ps at SS (``pix_in_ready``, and +12.0 ps at the west inputs) and hold by +5.8 ps at SS and +4.8 ps at FF. Route-26 ran the stages of ``make signoff`` as separate commands, began at commit 36d36c0, and took mends of two ECO scripts while it ran, so it is not the one uninterrupted ``make signoff`` of a clean checkout by which the requirements sign a design off.

Run route-27 is that run, of commit 7db1c8d: SIGNOFF PASS at ``romblon``, ``romblon_eco1`` and ``romblon_compact``, our own scripts passing at every level, and SIGNOFF FAIL at ``romblon_1g2`` on ``rebuilt`` alone, its committed Liberty models (route-26's) differing from the build's in 13 to 28 entries each. The speed grade's hold ECO worked through the west inputs in the order of their objects' addresses, which change from run to run. The order follows the names since commit f431a79 (record route-27-28), two builds with it agree file by file (run route-28), and the speed grade's committed views are theirs.

Run route-29, ``make signoff FLOW_THREADS=5`` of commit 4b0a3d6 in a fresh clone with an empty build folder, ran uninterrupted for 4 h 58 min and ended with exit code 0. Every level ended in SIGNOFF PASS with 30 checks (``rebuilt`` and ``record`` among them; lock, frozen, antenna and levels not applicable), and every one of our own scripts passed at every level. The speed grade meets setup by +8.2 ps at SS (``pix_in_ready``, and +11.9 ps at the west inputs) and hold by +6.3 ps at SS and +4.9 ps at FF. Its build equals route-28's file by file, and the other levels equal route-27's, but for the build folder's name in the synthesized netlists (record route-29). Release 1.6 is signed off at commit 4b0a3d6.

Release 1.5
-----------

Release 1.5 corrects nine sentences of the interface note that left the ports open to two readings or did not say what the block does: the ring latency pin to pin, the ID register's format, ACK in a frame that is too long, STATUS after a refused start, burst words cut by a ring reset, read data in a frame that ends early, the pending flags after a ring reset, BIST_DONE after a core reset, and how far the lane runs when the output stalls. The RTL, the bench and the layouts are release 1.4's.

Release 1.4
-----------

Release 1.4 adds the speed grade ``romblon_1g2``: revision 2's function closed at 1.2 GHz at SS in revision 2's outline and pins, with one RTL patch (``eco/1g2/rtl.patch``) that writes every arriving beat into the output buffer's free entry, proved equal to revision 2's buffer at every output. The layout has LVT clock gates, a clock branch of its own for the west port registers, SLVT in setup repair only, and a hold ECO on extracted wires whose last step resizes one buffer on the path of each west input still short of hold. The plan's section on the speed grade gives the layout, and the run records speed-01-05 and route-23-24 the runs.

Run route-23, ``make signoff`` in a fresh clone, signed off all four levels (SIGNOFF PASS), the speed grade at setup +8.2 ps and hold +0.9 ps at SS. Release 1.4 is signed off at commit 65216dc.

Release 1.3
-----------

Release 1.3 adds the derivative ``romblon_compact``: revision 2's function laid out anew from its RTL in a die of 198.72 x 99.36 um (19,745 um2), a fifth less than revision 2's 24,749 um2, with the same shape, ports, budgets and targets. It is signed off at its own level (``signoff/romblon_compact.toml``) on its own locked limits. Revisions 1 and 2 are unchanged: their RTL, patches, constraints, configurations, views and spare lists are those of release 1.2, and their databases rebuild file by file as released.

What changed
~~~~~~~~~~~~

- The testbench is locked (``tb/``, ``tests/cases/`` and revision 2's bench patch), and the open items moved to ``tb/pending``, which the lock holds.
- Each layout variant has a settings file of its own (``flow/settings/base.mk``, ``flow/settings/compact.mk``) with its own stamp: outline, keep-outs, macro bands and channels, placement density, spare reach and the reach of port cells. The stages are shared, and only those that read a setting depend on its stamp.
- The derivative's outline is set in rows (352 core rows), its keep-outs are 2.16 um on the macros' pin side and 0.54 um on the other sides, and its placement density is 0.76. Before global routing every cell on an input port's net is kept within 6 um of its pin.
- The floorplan and target checks read the variant's settings and the level's limits. The congestion map of the global routes and the router's check over the whole die are new own scripts.
- ``make signoff`` builds revision 1 and the derivative side by side, then the metal-only change, and signs off all three levels with their own checks. CI also runs the derivative through global placement with its early sign-off run and floorplan check.

The derivative against revision 2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the sign-off runs route-18 (revision 2) and compact-02 (derivative). Hold and clock buffers are counted by their instance names on the final databases.

==========================================  =====================  =====================
Measure                                     Revision 2             Derivative
==========================================  =====================  =====================
Die                                         222.48 x 111.24 um     198.72 x 99.36 um
Die area                                    24,749 um2             19,745 um2
Utilization at the floorplan                54.1%                  68.3%
Utilization routed (cells and macros)       57.0%                  71.8%
Cell density of the rows at the floorplan   49.6%                  65.2%
Cells routed                                63,314                 63,129
Hold buffers                                5,184                  5,090
Clock buffers                               473                    469
Wire                                        235,477 um             226,290 um
Vias                                        550,507                559,914
Setup at SS                                 +28.5 ps               +18.3 ps
Hold at FF                                  +6.7 ps                +4.6 ps
Clock-pin slew at TT                        44.9 ps                44.9 ps
Skew at the port registers                  26.7 ps                20.9 ps
Clock skew                                  45.9 ps                40.8 ps
Insertion delay, ``core_clk`` at SS         301 ps                 295 ps
Power in ``func``, workload at TT           92.6 mW                92.6 mW
Static drop, VDD                            1.16%                  1.20%
==========================================  =====================  =====================

The derivative pays for its area in setup margin (10 ps) and hold margin at FF (2 ps), both still positive at sign-off. The wire is 4% shorter, and the macros draw the same power, so the drop rises only slightly.

Router markers of releases 1.1 and 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router's own check over the whole die of revisions 1 and 2 (record markers-01) found 81 markers with its tiles at one place and 47 with them moved by 1 um, and every one lay on a line where the checker cuts wires, 2 um outside a tile's edge. The five markers that the ECO stage of release 1.2 found in its box lie on such lines too. None is a fault of the layout, so no marker of either revision is listed and the derivative's router settings did not change for them. The derivative's own check found 106 and 22 markers, all on cuts.

Sign-off
~~~~~~~~

compact-02, the pilot, signed off ``romblon_compact`` with ``--record``: SIGNOFF PASS with 30 checks passed. Every own script passed on the derivative. The clean build of the release is in the runs table and the README.

Release 1.2
-----------

Release 1.2 is revision 2 of the block, made from release 1.1's routed database by a change in metal and vias alone, under the ECO rules of the requirements. The released RTL, bench, flow scripts and ``signoff/romblon.toml`` are those of release 1.1, so ``make`` still builds revision 1 and its level still signs off. The change is the patch ``eco/eco1/rtl.patch`` with its bench patch ``eco/eco1/tb.patch``, applied by make to copies under ``build/eco1``, and a scripted stage (``make eco1``) on revision 1's ``6_final.odb``. Revision 2 is signed off at its own level, ``romblon_eco1`` (``signoff/romblon_eco1.toml``), with the same locked limits and a ``[frozen]`` table.

What changed and why
~~~~~~~~~~~~~~~~~~~~

- Table words during active video. In revision 1 a token waited for a gap in the input, so a burst sent during gapless video filled the 4 queue slots after about 160 cycles of line and dropped the later words with OVERRUN. On revision 1's RTL the new bench test lost 640 of the 640 words of a full load. In revision 2 ``pix_in_ready`` stays low while a token waits, so each word costs the input 3 cycles and no word is lost unless the output stalls in mid-burst. The input then takes 1,850 pixels per 1,000 cycles during the fastest burst, every beat keeps its latency of 28 cycles, and with no burst the block behaves exactly as revision 1.
- The ID register reads ``0x5248_02MM``.

Nothing else changes. The memory test starts under the same conditions and takes the same 2,620 cycles, beats and tokens keep the order in which they reach the input, and a memory test start with a token waiting is still refused.

The change in the layout
~~~~~~~~~~~~~~~~~~~~~~~~

The stage reconnects 6 of the 944 spare gates and adds, removes, moves, resizes or flips no cell, fill, taps and ties included. Only the 17 nets whose pins moved are routed again, while every other net keeps its wires (design review W-1).

==============================  ===============================  ==========================================================
Spare cell                      Cluster                          Use
==============================  ===============================  ==========================================================
``spare_middle_4_buffer_1``     ``spare_middle_4`` (122, 55 um)  Repeater of the table loader's request, 7 um from its register
``spare_middle_0_nand2_2``      ``spare_middle_0`` (13, 56 um)   Old next state of ``pix_in_ready`` and the request
``spare_middle_0_inverter_0``   ``spare_middle_0``               Drives the ready register's D
``spare_middle_4_inverter_0``   ``spare_middle_4``               Old next state of ID bit 8, inverted
``spare_middle_4_aoi21_1``      ``spare_middle_4``               ID bit 8 cleared when the ID is loaded
``spare_middle_4_mux_0``        ``spare_middle_4``               ID bit 9 set when the ID is loaded (AO22, B1 and B2 joined)
==============================  ===============================  ==========================================================

The 17 nets are 6 new ones, the 3 old next-state nets, the request, load strobe and ID decode nets that gained a spare input, and 5 tie nets that lost one. They took 239 um of new wire (M2 95, M3 73, M4 54, M5 10, M6 5 and M7 3 um). The layer-by-layer comparison of the two GDS files finds every base layer unchanged (well, fin, gate, gate cut, active, selects, local interconnect and V0) and these masks changed: M1 (the landing pads of 74 new M1 to M2 vias), V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6 and M7. M8, M9, V7 and V8 are unchanged.

Timing before and after
~~~~~~~~~~~~~~~~~~~~~~~

From the stage's report, which times both databases with one script on extracted wires, and from sign-off where named.

==========================================  =====================  =====================
Measure                                     Revision 1             Revision 2
==========================================  =====================  =====================
Setup at SS, func and mbist (sign-off)      +28.5 ps               +28.5 ps
Hold at FF, every mode (sign-off)           +6.758 ps              +6.741 ps
Hold at FF in shift (stage report)          +10.0 ps               +9.9 ps
``pix_in_ready`` D, setup at SS             +333.1 ps              +295.4 ps
``read_value[8]``, ``[9]`` D, setup at SS   +684.5, +736.3 ps      +610.4, +654.3 ps
Clock-pin slew, largest at SS               55.9 ps                55.9 ps
Clock-pin slew at TT (sign-off)             44.9 ps                44.9 ps
Wire length (sign-off)                      235,238 um             235,477 um
Power on the workload, TT (estimate)        92.64 mW               92.64 mW
Static drop, VDD (estimate)                 1.16%                  1.16%
==========================================  =====================  =====================

The worst hold endpoint is the same (``u_control/rank_eol[21]``), 0.02 ps worse from the coupling of the new wires. No clock pin's slew moved by more than 0.17 ps.

Sign-off
~~~~~~~~

route-18, the pilot, ran the stage at commit 225193d on route-16's database, built revision 2's views and signed off the level ``romblon_eco1`` with ``--record``: SIGNOFF PASS with 31 checks passed, among them ``frozen`` (17 nets rerouted, no cell added, removed, resized or moved, every routing and via layer held but for those nets), ``equiv`` against the synthesis of the patched RTL, ``rebuilt`` for revision 2's own views and ``faults`` with the ten planted faults of the level. Every own script passed on revision 2. The run record eco1-18-19 gives the runs of the change and what failed on the way.

route-20 was ``make signoff`` at commit 82f3986 in a fresh clone with an empty build folder (111 minutes). Both levels ended in SIGNOFF PASS, every own script passed on both revisions, and both revisions equal route-16's and route-18's layouts and views file by file. Before it, route-19 was ``make signoff`` at commit 3e1f1bc in a fresh clone with an empty build folder. It built both revisions, equal file by file to route-16's and route-18's, and stopped at the views on a race between the two levels' make rules, which commit 82f3986 mends without touching a flow input. route-19b continued ``make signoff`` at 82f3986 in that folder and ended in SIGNOFF PASS at both levels, with every own script passing on both revisions. ``signoff run --release`` passed at both levels with nothing open on the pilot's databases (route-18r).

The bench of revision 2 keeps the twelve runs of revision 1. The tables run now loads all four curves (640 words) at the fastest slot rate during gapless video, with no word lost, every beat at latency 28 and ``pix_in_ready`` low for 3 cycles a word, and stalls the output for 100 and 200 cycles in mid-burst, with the dropped words where the slot rule puts them. Coverage is 99.36% of lines and 98.5% of branches, and 30 of 30 and 19 of 20 mutants are caught, as in revision 1.

Views
~~~~~

Revision 2's views are written by the same stages into ``build/views_eco1/`` and committed as ``views/romblon_eco1.lef``, ``views/romblon_eco1_func_SS.lib`` (with TT, FF and the early models) and ``views/romblon_eco1_spares.csv``. The LEF equals revision 1's, the models differ from revision 1's by at most 0.11 ps, and the spare list marks the 6 used spares with the pins that each drives. Revision 1's views in ``views/`` are unchanged.

Release 1.1
-----------

Release 1.1 is the block as ``make signoff`` built it at commit 4560e99, twice, in two fresh clones with empty build folders side by side at six threads (runs route-17a and route-17b). Both sign-off runs ended in SIGNOFF PASS with every script of our own passing, and the two builds agree file by file from synthesis to the GDS and every view, the GDS and SPEF without their time stamps. They also equal route-16, the pilot whose views and figures the commit holds, and ``signoff run signoff/romblon.toml --release`` on route-16's and on route-17a's database ended in SIGNOFF PASS with nothing open. The RTL is unchanged from release 1.0.

Changes from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

- The build repeats exactly. The placer's mirroring step settled ties in an order that changed from run to run, so a clean build of 1.0 could give other orientations after the tree stage and Liberty models up to 2.1 ps apart (route-15). Every stage now flips cells with our own step, in order of instance name, with ties left unflipped. Ten runs of the tree stage from one database gave ten different databases before and one after (record tree-repeat), and the two clean builds of 1.1 agree file by file (record route-16-17).
- The timing models are never better than the layout. Each corner is written in two sessions, setup checks and early arcs with the slowest data edge and an ideal clock edge, hold checks and late arcs with the slowest clock edge, and merged into the late and early models. The read-back drives every input, the clocks too, at SS, TT and FF in the specification's, a slow and a fast case, and holds every port no more than 0.5 ps better than the flat netlist and no worse than a ceiling derived from the allowed edge rates and loads. The 1.0 models read input setup up to 7.9 ps better than the flat block at SS. The 1.1 models read no port better by more than 0.01 ps, at a cost of up to 15.2 ps of pessimism at SS (records views-02 and route-16-17).
- The base layers carry 944 spare cells in 32 clusters over the lane bands and the middle band, within 22.4 um of every row, for metal-only changes. They are listed in ``views/romblon_spares.csv``, left out of the chains, the scan tests and the constraint check by their ``spare_`` prefix, and held to that list by the target check (record spares-01).
- One SPEF file, ``romblon.spef``, replaces the three copies of one extraction under corner names.

Measures against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spares and the new mirroring step change the layout, and the two cannot be told apart in a full build. spares-02, the spares with the 1.0 mirroring, gave setup +28.7 ps and hold +7.5 ps, so most of the loss in setup comes with the spares.

==========================================  ======================  ======================
Measure                                     1.1 (route-16)          1.0 (route-14)
==========================================  ======================  ======================
Setup slack at SS, every mode               +28.5 ps                +30.5 ps
Hold slack at FF, every mode                +6.8 ps                 +6.8 ps
Static drop, VDD and VSS (estimate)         1.16%, 1.12%            1.16%, 1.12%
Wire length                                 235,238 um              234,279 um
Routed cells, cell area                     63,314, 8,426 um2       62,369, 8,330 um2
Utilization, cells and macros               57.0%                   56.6%
Clock-pin slew at TT                        44.9 ps                 42.2 ps
Lane clock skew at SS                       20 to 36 ps             21 to 36 ps
Power on the workload, TT (estimate)        92.6 mW                 92.6 mW
SLVT share                                  0%                      0%
DRC, LVS, router violations                 0, pass, 0              0, pass, 0
==========================================  ======================  ======================

The bench measures, the scan chains and the memory test are as in release 1.0, since the RTL did not change: 28 cycles of latency, 2,000 pixels per 1,000 cycles, 2,620 cycles for the memory test, 8 chains of 830 and 831 flops, and 660 of 660 macro inputs observed in capture with the 32 spare flops left out.

Release 1.0
-----------

Release 1.0 is the block as ``make signoff`` built it in run route-14 at commit ee61a7e, from a fresh clone with an empty build folder. Its sign-off run ended in SIGNOFF PASS with every script of our own passing, and ``signoff run signoff/romblon.toml --release`` on its database ended in SIGNOFF PASS with nothing open. route-14 ended with the same netlist and layout as route-13, the clean build before it, so the figures of either run hold for both. The figures below come from these runs unless another is named.

Views
~~~~~

``make views`` writes them into ``build/views/``. The LEF and the Liberty models are also committed in ``views/``, and the sign-off run found them equal to the ones it had just built.

======================================  ============================================================================================
File                                    Contents
======================================  ============================================================================================
``romblon.gds``                         Layout, cells as instances, the platform's layer map
``romblon.v``                           Final netlist
``romblon_supply.v``                    Final netlist with supply pins and the physical cells, for a top-level LVS
``romblon_SS.spef`` (TT, FF)            Parasitics of the routed block
``romblon_func.sdc`` (mbist, shift)     Constraints of each mode, written by the timer with every budget as a number
``romblon.lef``                         Abstract: 222.48 x 111.24 um, pins on M4 (west, east) and M5 (north, south), supplies on M9
``romblon_func_SS.lib`` (TT, FF)        Timing model of ``func``, late arcs, with ``romblon_func_SS_early.lib`` for early arcs
======================================  ============================================================================================

Measures
~~~~~~~~

==========================================  ==========================================  ==========================
Measure                                     Value                                       Source
==========================================  ==========================================  ==========================
Latency, port to port                       28 core cycles (at most 34)                 bench ``test=workload``
Throughput, sustained                       2,000 pixels per 1,000 core cycles          bench ``test=workload``
Memory test, start to done                  2,620 core cycles (at most 4,000)           bench ``test=mbist``
Memory test, fault classes                  11 faulted macros reported, 5 clean pass    bench ``test=faults``
BIST access, frame 3 to frame 5 returned    556 ring cycles                             bench ``test=access``
Scan chains                                 8, of 831 (six) and 830 (two) flops         ``make scan-shift``
Scan capture, macro inputs observed         660 of 660, no unknown bit captured         ``make scan-capture``
Setup slack at SS, hold slack at FF         +30.5 ps, +6.8 ps in every mode             sign-off
Static drop, VDD and VSS                    1.16%, 1.12% (estimate)                     sign-off
Power on the workload, TT                   92.6 mW (estimate)                          sign-off
Power in shift                              10.8 mW, drop 0.18% (flow estimate)         ``make mode-power``
Cells after synthesis, routed               57,476, 62,369                              sign-off
==========================================  ==========================================  ==========================

Figures marked as estimates rest on the typical-only views of the SRAM macros. The bench measures come from the RTL, and the sign-off run also ran every bench run on the synthesized and the routed netlists.

Documents
~~~~~~~~~

The plan is the specification. The interface note gives the ports, the registers, the ring protocol and the BIST access frames, the integration notes give what a chip integrator needs, the note on the hand-off views says how each view is written and read, and the design review lists each finding with the run that covers it.
