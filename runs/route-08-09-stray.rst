route-08 and route-09: stray clock sinks
=========================================

Both runs answer the one failing clock pin of route-07, a register 78 um from its leaf buffer. The tree stage gave every register over 40 um from its leaf buffer a BUFx4 among them (commit 7c8ec04). Five leaves had such registers.

route-08 reran route-07's build from the tree, with the ring node fence still in. Detailed routing did not converge::

   [INFO DRT-0199]   Number of violations = 131.
   [INFO DRT-0199]   Number of violations = 831.
   [INFO DRT-0199]   Number of violations = 334.
   [INFO DRT-0199]   Number of violations = 315.
   [INFO DRT-0199]   Number of violations = 244.

We stopped it after 22 iterations and took the fence out again (commit d312f56), since route-05 without it had routed clean in 7 iterations. The ring node position stays in ``signoff/pending``.

route-09 ran ``make signoff`` in a fresh clone of the tree without the fence, on route-07's synthesis and floorplan, whose sources had not changed. Detailed routing took 5 iterations. Sign-off failed on the stray buffers themselves::

   ERROR gatesim      error final/build: ... Cannot add cell `\clknet_leaf_10_u_lane0/decode_clock_stray_4' because a signal with the same name was already created
   FAIL  parasitics   fail SS: 5 of 62685 loaded nets have no or partial parasitics: clknet_leaf_1_core_clk_stray_0, ...
   FAIL  clocks       fail port_skew/func/SS/core_clk: 0.058887 ns (at most 0.05), u_stream_out/buffer_data[118]$_DFFE_PP_/CLK at 0.3593, mean 0.3004

Each buffer and its net had the same name, which the netlist readers of sign-off refuse, and the checks that read the netlist (equiv, rtl, structure, crossings, power, ir, gatesim, faults) failed with them. The added level also made the output port register 59 ps later than the mean of the port registers. The tree stage now moves a stray register to the nearest leaf buffer of the same tree, which adds no level and no name (commit 454b7aa).
