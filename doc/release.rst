Romblon-HTC releases
====================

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
