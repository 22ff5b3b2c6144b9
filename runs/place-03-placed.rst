place-03: placement at width 14
===============================

The own stages ran in order on the synthesized netlist: floorplan, pins, macros, power grid, taps, scan flop swap, global placement (timing and routability driven), repair_design and detailed placement, and timing repair in ``func`` and with the BIST select free. Synthesis now lets constants cross module edges (``SYNTH_OPT_HIER``), which removed 484 constant carry-save register bits and about 5,000 cells against place-01.

=====================================  ================  ================
Figure                                 place-01          place-03
=====================================  ================  ================
Cells after synthesis                  62,682            57,615
Registers (all SDFH after the swap)    7,130             6,646
Die (um)                               230.04 x 115.02   222.48 x 111.24
Utilization, cells and macros          54.13%            54.13% (54.46% placed)
Setup WNS, SS, func                    +109.0 ps         +51.7 ps
Hold WNS, SS / FF (not yet repaired)   +16.8 / +0.4      +16.6 / +0.3
Setup WNS, FF                          n/a               +242.6 ps
=====================================  ================  ================

Worst path by unit at SS (place-03): the luminance align-and-add stage of lane 0 at +51.7 ps (23 gates, 890 ps of logic), lane 1's at +92.3 ps, decode +105 to +123 ps, the output stream from ``pix_out_ready`` +124.7 ps, the gain path +132 and +155 ps, apply +206 to +231 ps, encode +226 to +232 ps. The luminance stage is the one most likely to go negative once the tree and the wires are real.

Setup repair found nothing to do at either corner. In ``mbist`` every lane clock gate has its enable held at 1, and OpenSTA then stops the clock at the gate, so the flow times ``func`` with the BIST select left free instead, which holds every path of both modes; ``signoff run --early`` times ``mbist`` itself and its constraint checks pass.

The static drop estimated by the flow at the slow corner with default activity was 2.15% on the first grid, over the 2% limit. Wider M5 straps (0.216 um at 6.48 um) and M8 straps of 0.8 um at 5.4 um brought it to 1.56% on VDD and 1.49% on VSS. This is an estimate; the sign-off figure uses the typical corner and the workload's activity.

Checks on this run: ``scripts/check_floorplan.py`` 11 of 11, ``signoff run --early`` PARTIAL with every judged check passing in all three modes, and ``signoff run --only crossings`` on the placed database 10 of 10.
