route-05: first make signoff from a clean checkout
===================================================

route-05 is ``make signoff`` run in a fresh clone of commit 859c69b with an empty build folder. It is the first full run on the RTL with packed register arrays and kept flops (see the RTL freeze section of the plan). The flow, the whole ``signoff run`` and our own scripts took 62 minutes with 6 flow threads and 8 sign-off threads::

   FAIL  crossings    9 of 10 items passed
           fail qualified/u_ring.shadow_exponent: in mode mbist, u_tables.order_curve[2] takes u_ring.table_curve with no select, enable or clock gate that follows from a listed synchroniser out of ring_clk ...
   PASS  rtl          6 of 6 items passed
   ERROR faults       2 of 3 items passed
           error sof_without_reset: the command fails without the fault: ... rtl/table_loader.sv:184: error: A reference to a net or variable (`log2_slot') is not allowed in a constant expression.
   FAIL  record       20 of 21 items passed
           fail excepted_endpoints: 808, recorded as 792 (within 0.02)
   SIGNOFF FAIL romblon (not signed off): 27 passed; failed: crossings, faults, record

The comparison with the RTL, open since route-01, now passes: every register and output of the routed netlist is proved equal to the RTL.

Causes
------

- ``crossings``: the table loader's order queue took the ring's held curve straight into a shift register. In ``mbist`` the tables are locked, so the store that qualifies the curve in ``func`` is held at 0, and the only path left runs through the shift multiplexer, whose enable (a token leaving) does not follow from the request synchronizer. The structure never captures the curve there, but the check cannot see that, and it should not have to. The curve now enters the slot with the word on a store, and the queue holds slot numbers (commit 4e37884).
- ``faults`` and the four-state reset check: Icarus could not compile a part select of a packed array read at a variable index (``slot_address[log2_slot][5:0]``), so ``scripts/xcheck.py`` failed with ``XCHECK FAIL compile`` before the planted fault could be judged. The write buses now read the slot into a named word first.
- ``record``: the new netlist moved the excepted endpoints from 792 to 808. The final run writes ``runs/signoff.csv`` again.

Figures
-------

==========================================  ===============  ===============
Figure (signoff report)                     route-03         route-05
==========================================  ===============  ===============
Setup slack, SS, ``func`` and ``mbist``     +34.6 ps         +27.6 ps
Hold slack, worst (FF)                      +6.2 ps          +3.5 ps
Power on the workload                       92.6 mW          92.7 mW
Cell area                                   8,346 um2        8,345 um2
Cells after synthesis                       57,615           57,210
DRC, LVS, router violations                 0, pass, 0       0, pass, 0
==========================================  ===============  ===============

Our own scripts passed except the four-state reset check: the scan shift simulation of all 8 chains (830 and 831 stages, no mismatch), and the target check (utilization 55.96% routed, no SLVT cell, chain spread 0.12%).
