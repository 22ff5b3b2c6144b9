cts-tail: the late tail of the lane clock trees
================================================

The clock report of route-11 gave a skew of 58 to 74 ps at SS in every lane region, against 6 to 16 ps in the shared regions. We traced every register and macro clock pin back through the tree on the routed route-11 database with its SPEF, and the tail turned out to be the 16 SRAM clock pins and nothing else. Without them, the lane regions spread over 19 to 36 ps.

Trace
-----

Each macro clock pin hung on the leaf net whose buffer stood nearest the pin, and a BUFx8 of its own then drove the pin. The macro therefore sat one buffer level below the registers of its clock gate: the ICG, two BUFx24, the leaf BUFx8 and the macro's BUFx8, against three buffers for the registers. That last stage cost 51 ps at SS (a BUFx8 into the 25 fF clock pin, 48 ps edge), so every macro came 44 to 63 ps after the mean of its gate's registers:

=============================  ==========  =======================================  =========  ============  ==============
Macro                          Clock gate  Leaf it hung on                          Leaf (um)  Arrival (ps)  Registers (ps)
=============================  ==========  =======================================  =========  ============  ==============
``u_lane1/u_decode_r``         decode      ``clknet_leaf_15_u_lane1/decode_clock``  20.2       367.3         304.8
``u_lane1/u_decode_g``         decode      ``clknet_leaf_14_u_lane1/decode_clock``  14.9       359.3         304.8
``u_lane0/u_encode_r``         encode      ``clknet_leaf_3_u_lane0/encode_clock``   21.3       355.1         294.1
``u_lane0/u_decode_r``         decode      ``clknet_leaf_5_u_lane0/decode_clock``   23.7       353.4         300.3
``u_lane1/u_gain`` log2, exp2  gain        ``clknet_leaf_24``, ``clknet_leaf_22``   8.2, 3.1   353.0         302.7
``u_lane1/u_encode_b``         encode      ``clknet_leaf_14_u_lane1/encode_clock``  15.0       329.6         279.8
=============================  ==========  =======================================  =========  ============  ==============

Leaf distance is from the leaf buffer to the clock pin, as the tree stage printed it. Registers is the mean arrival of the gate's own registers. Each macro buffer stood beside its pin, outside the keep-out, and no leaf that fed one was more than 24 um away, so neither distance nor a channel between macros explains the tail. The leaf that fed a macro buffer was itself late as well, because it drove that buffer's wire: ``clknet_leaf_15_u_lane1/decode_clock`` reached its registers at 311.8 to 318.2 ps, the latest registers of lane1/west.

Fix
---

The macro buffer now hangs on the net that drives the chosen leaf, which puts it level with the leaf buffers (commit d1d053c). It is a BUFx12, because in a trial at the tree stage, before timing repair, that cell reached the far end of the branch net 5 ps sooner than a BUFx8 did (lane1/west 30.2 against 34.9 ps, estimated). Nothing else in the tree changed: the same clustering, clock gates, delay buffers and stray-sink moves.

``flow/scripts/report_clock.tcl`` now also reads the tree stage's database with wires estimated from placement (``make clock-report-cts``, report ``4_clock_latency.txt``). The tree stage was judged with it before routing.

Results
-------

The run reused route-11's build up to scan stitching and reran from the tree (``make cts FLOW_THREADS=3``, then ``make final FLOW_THREADS=4``, ``make clock-report`` and ``signoff run signoff/romblon.toml --only clocks,timing -j 4``). The tree stage and shift hold took 5 minutes, global and detailed routing to the GDS 27 minutes, and the sign-off checks 7 minutes. Detailed routing reached no violation in 7 iterations (route-11 took 5).

Skew by region at SS, in ps:

===============  =================  ================  =================  ================
Region           Tree, route-11     Tree, cts-tail    Routed, route-11   Routed, cts-tail
===============  =================  ================  =================  ================
lane0/east       68.5               21.9              66.1               19.3
lane0/middle     58.2               23.0              58.3               22.9
lane0/west       61.2               22.8              60.4               24.8
lane1/east       60.7               32.4              58.9               35.1
lane1/middle     62.6               17.8              70.3               25.3
lane1/west       72.6               30.3              73.5               27.3
shared/middle    24.5               24.5              16.4               14.0
ring_clk         6.9                6.9               6.0                6.8
===============  =================  ================  =================  ================

The tree columns are estimated from placement on ``4_cts.odb``. The routed columns come from the SPEF of ``6_final.odb``. The routed macro arrivals are now 281 to 319 ps at SS, at most 6 ps outside the range of their own gate's registers. The latest, ``u_lane1/u_decode_r`` at 319.2 ps, is 1.6 ps after the latest register of lane1/west. The lane means barely moved (286.6 to 306.5 ps, against 286.8 to 306.6 before).

Sign-off, clocks and timing groups::

   PASS  slack        54 of 54 items passed, 200 s
   PASS  clocks       21 of 21 items passed, 418 s
   SIGNOFF PARTIAL romblon (not signed off): 8 passed; not run: lock, design, bench, ...

=======================================  ===============  ===============
Figure (sign-off)                        route-11         cts-tail
=======================================  ===============  ===============
Setup slack, SS, ``func`` and ``mbist``  +32.6 ps         +30.3 ps
Hold slack, worst (FF)                   +7.0 ps          +7.0 ps
Clock-pin slew at TT                     41.7 ps          42.7 ps
Port-register skew, SS, core_clk         18.4 ps          19.7 ps
Hold buffers, tree stage and shift       5,365 and 322    5,099 and 313
=======================================  ===============  ===============

Setup lost 2.3 ps on the same worst path as route-11, from ``u_lane1/u_luma/distance_6[0][1]`` to ``total_7[18]``. Its clock arrivals moved by less than 2 ps. Its data path took 2.7 ps more through a differently repaired chain of cells (``place2643`` in place of ``place2642`` and other gates). That path has no macro on it, so we put the loss down to the changed repair and placement, but we have not shown that. Setup into the macros fell from 96.0 to 83.2 ps at SS, since their clocks now come about 50 ps earlier. Hold into the macros rose from 5.9 to 7.4 ps at FF (the flow's own timing with both corners loaded).

Open
----

- The rest of the lane skew comes from the clock gates, which are balanced against each other only to within a delay buffer. In lane 1 the encode gate shares its driver, ``clknet_leaf_1_core_clk`` 67 um away, with the apply gate, whose tree has one level more. Its registers arrive at a mean of 280.4 ps against 298.7 ps for apply, which sets the 35.1 ps of lane1/east and the port-register skew. The lane 0 luma gate stands behind an extra delay buffer, and its registers come 11 to 20 ps after those of the other lane 0 gates. A buffer beside each gate over 40 um from its driver was tried at the tree stage, before timing repair. It delayed the lane 0 encode gate too and made lane 0 worse (lane0/middle 45.6 ps), so it was left out.
- ``clknet_leaf_15_u_lane1/decode_clock`` still drives registers on both sides of the ``u_lane1/u_decode_r`` macro, up to 28.5 um from its buffer.
- Only the clocks and timing groups of sign-off were run on this layout. The full sign-off, the record and our own scripts were not.
