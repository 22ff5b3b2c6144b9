Romblon-HTC release 1.0
=======================

Release 1.0 is the block as ``make signoff`` built it in run route-14 at commit ee61a7e, from a fresh clone with an empty build folder. Its sign-off run ended in SIGNOFF PASS with every script of our own passing, and ``signoff run signoff/romblon.toml --release`` on its database ended in SIGNOFF PASS with nothing open. route-14 ended with the same netlist and layout as route-13, the clean build before it, so the figures of either run hold for both. The figures below come from these runs unless another is named.

Views
-----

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
--------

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
---------

The plan is the specification. The interface note gives the ports, the registers, the ring protocol and the BIST access frames, the integration notes give what a chip integrator needs, the note on the hand-off views says how each view is written and read, and the design review lists each finding with the run that covers it.
