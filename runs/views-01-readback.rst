views-01: hand-off views and their read-back
============================================

views-01 is ``make views`` and ``make check-views`` on the routed database of route-11, in a clone that kept that build. Its sign-off run (setup +32.6 ps, hold +7.0 ps at FF, as route-11) served as the reference, named to the check by ``--signoff``. OpenROAD and OpenSTA ran with 2 threads. From an empty ``build/views``, ``make views`` took 9 min 39 s and the check 6 s. A second build gave the committed LEF and Liberty files byte for byte.

The first read-back put the SS model up to 49 ps away from the flat block. Four habits of ``write_timing_model`` were behind it, each found by timing one port both ways:

- It leaves out ``set_timing_derate``. With the derates unset, the flat block gave ``NOMINAL pix_in_data[13] max 406.071625``, the model 406.07, and the derated block 382.18. The derates are 5% early and late.
- A Liberty arc has one clock to output table. With a late and an early arc between the same pins, the hold check at ``pix_out_data[5]`` still took the late one (``510.11 v u_block/pix_out_data[5]``). Read as a pair with ``-max`` and ``-min``, the hold slack at FF was 251.06 ps against 250.73 ps on the flat block.
- It leaves the ports without their loads, and a load set again reaches the extracted wires only once the SPEF is read again. The port figures taken after it gave 65.90 ps at ``pix_out_data[36]``, where ``report_checks`` gave 49.58 ps. That port has 13.7 ps of wire between its buffer and the pin, which the tables do not follow.
- Written after the other timing of the session, its clock to output came out 15.6 ps later at SS (``448.12`` against ``432.47`` at the first load of ``pix_out_data[2]``), about the late derate on the clock tree.

The fix is in ``flow/scripts/views_liberty.tcl`` and ``flow/scripts/derate_model.py``. The model is written first in its session. Each input check is moved by what the derates add to its slack on the flat block, edge by edge. Each clock to output table is moved so that it gives the flat block's late or early arrival under the port's load of 4 fF, and the output pins lose the capacitance that the tables already hold.

==========================================  ===========  ===========
Largest difference, model against flat      SS (ps)      FF (ps)
==========================================  ===========  ===========
First read-back, as written                 48.84        28.87
Derates moved in, early arc beside late     72.64        41.81
Pair of files, tables fitted, model first   0.01         0.01
==========================================  ===========  ===========

In the middle row the early arc stood in the same file as the late one, and the timer never used it for hold. The last row compares each edge at each port.

Read-back as sign-off times it
------------------------------

With BUFx2 drivers on the data inputs and every budget moved by the arrival at sign-off's reference pin, the model's port slacks against the flat block are below. The flat block equalled the sign-off run within 0.01 ps on all 170 ports at both corners. Slack is the worst of both edges, in ps.

=====================================  ======  ===============  ============  ==============  ===========
Ports                                  Corner  Setup, sign-off  Setup, model  Hold, sign-off  Hold, model
=====================================  ======  ===============  ============  ==============  ===========
``pix_in_data``                        SS      62.68            69.60         81.34           80.66
``pix_in_valid``, ``sof``, ``eol``     SS      86.89            93.97         88.03           87.55
``pix_in_ready``                       SS      151.99           151.99        127.30          127.30
``pix_out_data``                       SS      301.60           301.60        103.27          103.26
``pix_out_valid``, ``sof``, ``eol``    SS      305.38           305.38        113.75          113.75
``pix_out_ready``                      SS      64.25            72.15         79.22           77.20
``ring_in_data``, ``ring_in_frame``    SS      2633.73          2640.25       74.35           74.13
``ring_out_data``, ``ring_out_frame``  SS      2690.33          2690.33       105.79          105.79
``pix_in_data``                        FF      198.98           202.01        18.30           18.10
``pix_in_valid``, ``sof``, ``eol``     FF      200.73           203.58        21.84           21.65
``pix_in_ready``                       FF      236.41           236.42        62.31           62.31
``pix_out_data``                       FF      414.03           414.03        51.55           51.55
``pix_out_valid``, ``sof``, ``eol``    FF      410.51           410.51        53.92           53.92
``pix_out_ready``                      FF      267.65           271.10        19.98           19.31
``ring_in_data``, ``ring_in_frame``    FF      2747.32          2750.18       24.23           24.02
``ring_out_data``, ``ring_out_frame``  FF      2772.60          2772.60       48.32           48.32
=====================================  ======  ===============  ============  ==============  ===========

Outputs agree within 0.01 ps. Inputs read up to 7.9 ps optimistic for setup at SS and 3.5 ps at FF, and within 2.1 ps for hold. Edge by edge, the largest difference is 9.09 ps (the rising setup of ``pix_out_ready`` at SS, 80.70 against 71.61 ps). The model has no slew at its pins. At ``pix_in_data[13]`` the flat block's first input buffer took 29.99 ps behind the driver and 25.86 ps with an ideal edge, and the top's driver itself came out 2.88 ps against 3.10 ps. The driver on ``core_clk`` adds 10.3 ps to the late arrival at the reference register and 7.8 ps to the early one, which the model, made with ideal clock ports, does not hold. ``check_views.py`` therefore allows 10 ps in this setting and 2 ps against the flat block in the model's own setting.

GDS and abstract
----------------

The GDS read by KLayout has the one top cell ``romblon``, 222.480 x 111.240 um from the origin, and 194 labels: one for each of the 192 signal ports of the netlist, and ``VDD`` and ``VSS``. OpenROAD read the LEF as 222.48 x 111.24 um with 76 pins on M4 at the west edge, 76 on M4 at the east, 20 on M5 at the north and 20 on M5 at the south, and ``VDD`` and ``VSS`` with 10 shapes each on M9.

Fault
-----

``tests/faults/shifted_liberty_arc.py`` moves the rising setup check of ``pix_in_data[13]`` in the SS model 20 ps earlier. ``signoff run --only faults`` planted it in a copy, where the check had passed and then failed::

   FAIL: SS: read-back against the flat block, budgets from the clock ports: 1 figures differ by more than 2.0 ps, the largest pix_in_data[13] setup rise 420.31 ps against 400.31 ps
   pass shifted_liberty_arc: the command exited with 1 and printed 'VIEWS FAIL'

The same run passed the three older faults, and ``signoff run --only rebuilt`` passed its 7 items.

Not checked
-----------

The TT models are built and committed but not read back. The ``mbist`` and ``shift`` SDC files are checked for form only. No top-level LVS or DRC was run with the netlist with supplies or the abstract, and no top placed and routed against the abstract. A whole ``make signoff`` with the views was not run.
