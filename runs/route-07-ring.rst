route-07: ring node at the north edge, clean checkout
======================================================

route-07 is ``make signoff`` in a fresh clone of commit 43f2eab: the table loader that keeps the curve per slot, the ring node fenced at the north edge centre, and the bench's queued-burst test. It took 78 minutes. route-06, the same without the table loader change, was stopped in detailed routing once route-05 had shown the crossing failure.

::

   PASS  crossings    10 of 10 items passed
   PASS  faults       4 of 4 items passed
   FAIL  clocks       18 of 21 items passed
           fail slew/func/TT: 67.271 ps (at most 60), u_stream_out/buffer_data[118]$_DFFE_PP_/CLK; 1 of 6646 pins over
   FAIL  record       19 of 21 items passed
           fail excepted_endpoints: 696, recorded as 792 (within 0.02)
           fail wire_length_um: 2.636e+05, recorded as 2.3118e+05 (within 4.62e+03)
   SIGNOFF FAIL romblon (not signed off): 28 passed; failed: clocks, record

Ring node
---------

Global placement still diverges with a fence (place-02), so the node is placed flat and its 1,386 cells are then moved into a fence 10 um deep at the north edge centre, each keeping its place relative to the others, and legalized there. ``scripts/check_floorplan.py`` on the legalized placement::

   PASS ring node: 1386 cells in the north 12.0 um band, middle 25% of the width

The cost is wire. Global routing needed 353,371 um against 323,432 um in route-05, and detailed routing took 22 iterations to reach no violation (15,693 after the first) against 5 in route-05, with the work gathered around the fence. Setup slack is unchanged (+30.1 ps at SS in sign-off, +27.6 ps in route-05).

Clock slew
----------

One register clock pin of the 6,646 had a 67.3 ps edge at TT. Its leaf net, ``clknet_leaf_36_core_clk_regs``, drove 20 registers spread over 84 um, one of them 78 um from the leaf buffer. Sink clustering had left it there. route-05 had no register further than 44 um from its leaf buffer, and passed. The tree stage now gives registers over 40 um from their leaf buffer a BUFx4 among them (commit 7c8ec04), and the flow reruns from the tree.

Our own scripts passed: the four-state reset check (330 cycles judged), the scan shift simulation of the 8 chains, and the target check (utilization 55.73% routed, no SLVT cell, chains of 830 and 831).
