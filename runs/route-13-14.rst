route-13 and route-14: the closing runs
=======================================

route-13 is ``make signoff FLOW_THREADS=6`` at commit 1cf3e8e, in a fresh clone with an empty build folder. It took 76 minutes. Detailed routing ended with no violation. It carried the views built on route-12 and the figures that route-12 recorded.

The sign-off run passed 29 checks, the record among them (22 of 22 figures within their tolerance of route-12's), and failed two::

   FAIL  rebuilt      1 of 7 items passed, 0 s
           fail views/romblon_func_SS.lib: 5 entries differ from build/views/romblon_func_SS.lib: romblon/bus/pix_in_data[14]/capacitance (0.7943 against 0.8046), romblon/bus/ring_in_data[7]/timing/rise_constraint/values (61.55043 against 60.12706), ...
   ERROR faults       5 of 6 items passed, 542 s
           error shifted_liberty_arc: the command fails without the fault: VIEWS FAIL: 1 problems, the first: SS: core_clk has other reference pins with and without drivers

The flow did not repeat route-12 exactly, although the flow code, the synthesis and the thread count were the same. The databases agree up to scan stitching. After the tree stage 7 cells of 67,732 have another orientation, with the same master, place and nets: five hold buffers at the west edge and two cells of the lane 1 log2 wrapper. The logs agree up to the mirroring step at the end of the tree stage, which mirrored 17,631 cells in route-12 and 17,632 here from the same HPWL. A third clean build (route-14) mirrored 17,630 there, with 8 other orientations than route-13, again hold buffers at the west edge and cells beside the lane 1 log2 macro, which suggests ties in wire length that the step settles differently from run to run. The tree stage run twice on route-14's stitched database with one thread gave two identical databases (17,632 mirrored both times), so the step may repeat at one thread. That was not tried through a whole build. From there the hold buffers and the routing differ slightly, and the Liberty models moved by up to 1.6 ps and 1.3% of a pin capacitance, over the tolerance of the rebuilt check (0.5 ps or 1%).

The view check failed on its own assumption that the register nearest the mean clock arrival is the same with and without a driver on the clock port. In route-13 it is ``u_lane0/u_delay/stage[328]`` without and ``u_lane0/u_decode_g/step_2[2]`` with the driver, both at the mean. The check now prints the change and goes on to compare the slacks, which agree within 8.8 ps against its tolerance of 10 ps (commit 27dfcb4).

Our other scripts passed: the four-state reset check (330 cycles judged), the scan shift simulation of the 8 chains, the scan capture test (16 patterns, 660 of 660 macro input pins observed, no unknown bit in 106,336 unloaded, 287 s), the target check, the clock report by region and the power report by mode.

Commit 27dfcb4 then took the views of route-13 and the mended view check. route-13b is ``make signoff`` at that commit in the same clone and build, which found every stage of the flow and every view up to date and ran the sign-off command and our scripts again. It ended with every part passing::

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  faults       6 of 6 items passed, 527 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS romblon: 31 passed; not applicable: frozen, antenna, levels
   VIEWS PASS
   XCHECK PASS 330 cycles judged
   SCAN PASS 8 chains, 3324 cycles at 10.0 ns
   SCAN CAPTURE PASS 16 patterns, 660 of 660 input pins observed on 16 macros, 0 unknown bits in 106336 unloaded, 6646 scan flops on 8 chains
   5 passed, 0 failed

``signoff run signoff/romblon.toml --release`` on the same database (route-13r) gave the same verdict::

   SIGNOFF PASS romblon: 31 passed; not applicable: frozen, antenna, levels

The pictures ``runs/placed.png``, ``runs/routed.png`` and ``runs/ir_map.png`` were drawn from this build by ``make pictures``.

==========================================  ===============  ===============
Figure (sign-off)                           route-12         route-13
==========================================  ===============  ===============
Setup slack, SS                             +30.4 ps         +30.5 ps
Hold slack, FF                              +6.8 ps          +6.8 ps
Static drop, VDD and VSS                    1.16%, 1.12%     1.16%, 1.12%
Lane clock skew, SS (clock report)          20 to 36 ps      21 to 36 ps
Clock-pin slew at TT                        42.2 ps          42.2 ps
Port-register skew, SS                      26.8 ps          26.8 ps
Power on the workload                       92.6 mW          92.6 mW
Wire length                                 234,260 um       234,279 um
Routed cells, cell area                     62,369, 8,330    62,369, 8,330
DRC, LVS, router violations                 0, pass, 0       0, pass, 0
==========================================  ===============  ===============

route-14 is ``make signoff FLOW_THREADS=6`` at commit ee61a7e, again in a fresh clone with an empty build folder, with route-13's views committed. Its tree stage mirrored 17,630 cells, and 8 cells had another orientation than in route-13, but the mirroring step of the next stage (17,817 against 17,818) brought it back: the final netlist and DEF are the same files as route-13's, and so are all the sign-off figures. Its sign-off run passed every check::

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  faults       6 of 6 items passed, 502 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS romblon: 31 passed; not applicable: frozen, antenna, levels

Our own scripts passed on route-14 as on route-13b::

   VIEWS PASS
   XCHECK PASS 330 cycles judged
   SCAN PASS 8 chains, 3324 cycles at 10.0 ns
   SCAN CAPTURE PASS 16 patterns, 660 of 660 input pins observed on 16 macros, 0 unknown bits in 106336 unloaded, 6646 scan flops on 8 chains
   5 passed, 0 failed

route-14 took 74 minutes. ``signoff run signoff/romblon.toml --release`` on its database (route-14r) ended the same way::

   SIGNOFF PASS romblon: 31 passed; not applicable: frozen, antenna, levels
