route-03: grid cut pitch, and sign-off open on two items
========================================================

route-03 is route-02 with the cut pitch across the M8 straps set to 88 nm on the stacked vias from M5 to M8. Three columns of cuts at 80 nm had left M7 pads 192 nm wide, an even multiple of the 32 nm minimum width, which M7.W.3 forbids on pads shorter than 641 nm. Two columns leave pads 120 nm wide. The flow ran again from the power grid (detailed route 14 minutes, no violation), and ``signoff run`` in full after it::

   FAIL  drc          3 of 4 items passed
           fail pending/rule/M7.W.3: nothing fails under the pending row romblon:drc:rule/M7.W.3: remove the row
   OPEN  rtl          5 of 6 items passed
   SIGNOFF FAIL romblon (not signed off): 27 passed; failed: drc; open: rtl, record

The only ``drc`` failure is the pending row for the rule that is now clean, and the row is removed. The deck ran on 56 of the die's 276 windows, as it does for a die of this size, and 22,314 markers in 18 rules that stock blocks also break are not judged.

==========================================  ===============  ===============
Figure (signoff report)                     route-01         route-03
==========================================  ===============  ===============
Setup slack, SS, ``func`` and ``mbist``     +34.5 ps         +34.6 ps
Setup slack, SS, ``shift``                  +6.0 ns          +6.0 ns
Hold slack, worst (FF)                      +6.6 ps          +6.2 ps
Clock latency, core_clk at SS               298 ps           298 ps
Clock skew                                  50.9 ps          52.5 ps
Clock-pin slew at TT                        43.8 ps          44.0 ps
Port-register skew                          30.9 ps          31.2 ps
Power on the workload                       92.6 mW          92.6 mW
Static IR drop                              1.45%            1.85%
DRC markers beyond a stock block's          294              0
Router violations, LVS                      0, pass          0, pass
==========================================  ===============  ===============

The narrower M8 straps cost drop: 1.85% against the limit of 2%, which leaves little for a chip-level grid. Wider M8 straps need the same via treatment on M6 (pads at most 0.64 um, and no even multiple of 32 nm), so the next step is more M8 straps at the same width rather than wider ones.

The clock report of the final layout (``make clock-report``, ``flow/scripts/report_clock.tcl``) gives the register clock arrival, midway between early and late, per clock, corner and region. The slow corner::

   clock     corner  region            sinks    min_ps   mean_ps    max_ps   skew_ps
   core_clk  slow    lane0/east          550     288.8     301.0     360.5      71.7
   core_clk  slow    lane0/middle       1357     283.7     290.5     342.4      58.7
   core_clk  slow    lane0/west          746     283.9     304.5     353.8      69.9
   core_clk  slow    lane1/east          550     275.6     289.6     348.7      73.2
   core_clk  slow    lane1/middle       1400     293.6     299.1     352.8      59.2
   core_clk  slow    lane1/west          703     290.3     300.3     360.5      70.2
   core_clk  slow    shared/east         305     266.9     304.7     309.1      42.1
   core_clk  slow    shared/middle       515     298.4     303.5     308.9      10.4
   core_clk  slow    shared/west         230     299.8     304.6     309.9      10.0
   ring_clk  slow    shared/middle       306     165.5     168.1     171.8       6.4

The spread inside each lane region is 59 to 73 ps, with a tail of late sinks from about 340 to 360 ps. The registers on port paths, which the sign-off ``clocks`` check judges, lie within 31 ps of their mean, and that check passes. We have not yet traced which sinks make up the late tail.

Still open: ``rtl`` (register names, see route-02) and ``record`` (the next run writes ``runs/signoff.csv``). Not run: ``make signoff`` from a clean checkout, which rebuilds all of this in about 1.5 hours.
