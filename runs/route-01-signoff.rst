route-01: first routed block and first full sign-off
====================================================

The placed design of place-03 went through the backend stages: scan stitching into 8 chains by location (830 and 831 flops), the clock tree, hold repair in ``func`` and ``shift``, global route, detailed route, fill, extraction and the GDS. Then ``signoff run signoff/romblon.toml`` ran in full (about 13 minutes at 8 cores).

Three fixes to the clock tree came out of reading its reports on the way:

* The tree builder took the core_clk input of the clock mux (the ring domain's clock in test mode) for a macro sink and put 16 delay buffers ahead of it, so in ``shift`` the ring registers were 216 ps late and hold repair needed 486 endpoints. The stage removes that chain, and the shift hold misses before repair fell from -425 ps to -31 ps.
* The SRAM clock pins on register leaves made those leaves slow (clock-pin slew up to 131 ps at SS). Each macro now has its own BUFx8 beside its clock pin.
* The ICGs are swapped to ICGx4 before the tree, and BUFx12 drivers sit beside the clock ports.

Global route had no overflow (M2 25.8%, M3 25.5%, the rest under 7%). Detailed route took 13 minutes and ended with no violation after its third pass (12,858 after the first).

Sign-off said::

   FAIL  drc          3 of 4 items passed
           fail rule/M6.W.2: 294 of 'Max. vertical width of M6 : 640nm' ...; stock blocks have none
   FAIL  sdc          26 of 30 items passed
           fail input_delay/func: scan_in[0] ...: no [[timing.port]] gives input_ns
   FAIL  rtl          5 of 6 items passed
           fail registers: 499 of 6156 registers' next states differ from the RTL: u_lane0.u_luma.kept_6[0][0] ...
   SIGNOFF FAIL romblon (not signed off): 26 passed; failed: rtl, drc, sdc, record

==========================================  ===============
Figure (signoff report)                     route-01
==========================================  ===============
Setup slack, SS, ``func`` and ``mbist``     +34.5 ps
Setup slack, FF                             +205.8 ps
Hold slack, worst (FF, ``func``/``shift``)  +6.6 ps
Clock latency, core_clk at SS               298 ps
Clock skew                                  50.9 ps
Clock-pin slew at TT                        43.8 ps
Port-register skew                          30.9 ps
Power on the workload                       92.6 mW (65.6 mW of it macros)
Static IR drop                              1.45% (10.1 mV)
Utilization                                 56.7%
Router violations, LVS                      0, pass
Coverage (lines, branches)                  99.4%, 98.5%
Mutants (all, control)                      30 of 30, 19 of 20
==========================================  ===============

Causes and fixes:

* drc: the grid's stacked vias from the M5 straps to the 0.8 um M8 straps leave M6 pads 0.8 um across, and M6 may be at most 0.64 um wide across its direction. The M8 straps are narrowed to 0.544 um (route-02).
* sdc: the scan ports have 500 ps of budget at speed in the SDC, but the configuration gave them limits only in ``shift``. The configuration now lists them in ``func`` and ``mbist`` too.
* rtl: the differing registers all sit behind registers that synthesis dropped. With constants crossing module edges (``SYNTH_OPT_HIER``), synthesis removed 484 register bits whose next state is constant, such as the low carry-save bits of the red weight product (17216 is 269 x 64, so its products are multiples of 64). The RTL's copies of these registers have no partner, start from random values in the comparison, and we take this to be why the registers they feed differ. The bench passes on both netlists (gatesim 22 of 22). We synthesize again without ``SYNTH_OPT_HIER`` (route-03), which keeps those registers, and which also gave the better placed slack (+109 ps in place-01 against +51.7 ps).
* record: no ``runs/signoff.csv`` yet; it is written with ``--record`` once a run is worth recording.
