route-12: the first build with the grid and clock tree fixes
============================================================

route-12 is ``make signoff FLOW_THREADS=6`` from an empty build folder at commit b3c5b7d: the ``mbist`` constraints with the BIST select free, the extra M5 and M8 straps over the 64-word macros (record ir-hotspot), the macro clock buffers level with the leaf buffers (record cts-tail) and the power report by mode. It took 61 minutes, 45 of them to the GDS. Detailed routing ended with no violation.

The sign-off run failed two checks, and the four-state reset check failed to compile::

   ERROR faults       3 of 4 items passed, 334 s
           error sof_without_reset: the command fails without the fault: .../tb/models/sram_model.sv:70: error: Data types string and bool of ternary do not match.
   FAIL  record       18 of 21 items passed, 0 s
           fail excepted_endpoints: 1122, recorded as 768 (within 0.02)
   XCHECK FAIL compile

The SRAM model had taken the fault lists of the memory test runs in a form that Icarus rejects (a string in a conditional operator), and once that was mended vvp crashed on its queues of strings. The model now takes each field out of the list on its own (commit 001892f), and the reset check passes again. The record failed because the ``mbist`` constraints time more endpoints, as sdc-01 had shown, and because the locked limits gained the die aspect.

Our other scripts passed: the scan shift simulation, the target check (utilization 55.90%, no SLVT cell, chains of 830 and 831), the clock report and the power report by mode. The scan capture test, run by hand on this netlist with 16 patterns over 4 jobs, passed in 4 minutes: 660 of 660 macro input pins observed and no unknown bit in 106,336 unloaded.

The views were then built on this database (8 minutes) and committed, and ``signoff run signoff/romblon.toml --record`` on it, with the committed views, ended in SIGNOFF PASS with 30 checks passed, rebuilt and the six planted faults among them. Its figures are in ``runs/signoff.csv`` (commit 1cf3e8e).

==========================================  ===============  ===============
Figure (sign-off)                           route-11         route-12
==========================================  ===============  ===============
Setup slack, SS                             +32.6 ps         +30.4 ps
Hold slack, FF                              +7.0 ps          +6.8 ps
Static drop, VDD and VSS                    1.85%, 1.72%     1.16%, 1.12%
Lane clock skew, SS (clock report)          58 to 74 ps      20 to 36 ps
Clock-pin slew at TT                        41.7 ps          42.2 ps
Port-register skew, SS                      18.4 ps          26.8 ps
Power on the workload                       92.6 mW          92.6 mW
Routed cells, cell area                     62,660, 8,349    62,369, 8,330
DRC, LVS, router violations                 0, pass, 0       0, pass, 0
==========================================  ===============  ===============

The port-register skew rose by 8 ps, within its 50 ps limit. Its cause was not traced.
