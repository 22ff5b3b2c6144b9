views-02: timing models that never read better than the layout
================================================================

views-02 is ``make views`` and ``make check-views`` on the routed database of route-14, in a working copy that kept that build, with one thread a stage and three stages at a time (``make -j 3 views FLOW_THREADS=1``). Only the view stages ran. ``make views`` took 7 min 21 s for the six model sessions, the three sign-off settings and the merges, and ``make check-views`` took 2 min 36 s. Then ``signoff run signoff/romblon.toml -j 3 --only rebuilt,faults --out build/signoff-views`` passed the 7 committed views and the 7 faults, in 8 min 59 s (537 s for the faults).

Cause
-----

The models of views-01 were written with ideal edges at every port, clocks included, and the read-back never drove the clocks. Their input checks are scalars, which ``write_timing_model`` takes at the edge rate that its session sets, so the models held at ideal edges only. With the specification's BUFx2 on every data input, input setup at SS read up to 7.9 ps better through the model than on the flat block (run views-01), and the TT models were never read back.

A probe in OpenSTA on the block's netlist with its SPEF at SS, outside the flow, wrote the nominal model at several edge rates. The rising setup check of ``pix_in_data[13]`` moved like this:

====================  =====================  ====================
Data edge (ps)        Clock edge (ps)        Setup check (ps)
====================  =====================  ====================
ideal                 ideal                  -102.90
40                    ideal                  -88.48
ideal                 40                     -114.78
30                    30                     -100.84
30                    ideal                  -91.99
====================  =====================  ====================

A slow data edge raises the check by 0.36 ps per ps and a slow clock edge lowers it by 0.30 ps per ps, because it delays the capture inside the block. A setup check taken with both edges slow, as the release plan pairs it with the late arcs, would have read 8.9 ps better than the block for a 30 ps data edge with a sharp clock. Hold moves the other way. The late arcs move with the clock edge only (491.42 ps ideal, 503.34 ps at 40 ps, for ``pix_out_data[5]``).

Fix
---

Each corner is now written in two sessions of its own, with ``set_input_transition`` on every input, the clocks included. The late session has the slowest clock edge, ideal data edges and 8 fF, and gives the hold checks and the late arcs. The early session has an ideal clock edge, the slowest data edges and no load, and gives the setup checks and the early arcs. ``derate_model.py`` merges the two, moves each check by what the derates add to its slack in its own session, and maps each clock to output table onto the flat block's derated arrival at 0 and 8 fF. The ranges are 40 ps at SS, 30 ps at TT and 20 ps at FF, for data and clocks, and 0 to 8 fF. Its difference to the same entry of the other session is its ceiling, at most 26.5 ps for an input and 12.5 ps for an output at SS.

``check_views.py`` now times three cases at SS, TT and FF: BUFx2 with 4 fF, HB1xp67 with 8 fF, and ideal edges with no load, every input driven. It compares the model in ``tests/views/top.v`` with the flat netlist and its SPEF under the same constraints, one-sided. The three SPEF files of one extraction became one, ``romblon.spef``.

Under ``top.v`` with ``read_spef -path u_block``, OpenSTA reported ``Found 192 partially unannotated drivers`` (the port nets), and ``pix_out_data[5]`` read 307.28 ps of setup slack against 304.55 ps on the block as sign-off times it. With the block's netlist linked as the top, which is the same top because ``top.v`` wires every port straight through, it read 304.55 ps and had no partly annotated driver. The read-back takes that form.

Results
-------

======================================  =========================  =====================
Model against flat, largest (ps)        views-01                   views-02
======================================  =========================  =====================
Better, SS, BUFx2 drivers               7.9 setup, 9.09 one edge   0.00
Better, TT, fast case                    not read back              0.01
Better, any corner and case             9.09                       0.01
Worse, SS, spec case                    2.0 hold                   13.5 setup, 11.3 hold
Worse, SS, fast case                    not run                    15.2 setup, 12.5 hold
======================================  =========================  =====================

In views-01 the clocks stayed ideal in every case, and in views-02 every input is driven. The flat top equalled the block as sign-off times it within 0.01 ps at SS, TT and FF, and the block equalled the sign-off run of route-14 within 0.01 ps on 186 ports at SS and FF. A few lines of the check::

   SS, spec (BUFx2_ASAP7_75t_R, 4 fF): model against the flat netlist, slack in ps
   ports                    n | model setup  flat setup |  model hold   flat hold | better |       worse |     ceiling
   pix_in_data             72 |       47.66       60.69 |       70.00       80.65 |   0.00 |  13.5  11.3 |  26.5  26.3
   pix_out_data            72 |      297.15      304.55 |      101.41      103.95 |   0.00 |   8.0   2.6 |  12.5  11.3
   186 ports compared, better than flat by at most 0.5 ps, worse by at most the ceiling and 0.5 ps
   VIEWS PASS

Faults
------

``shifted_liberty_arc`` now moves every entry of the rising setup check of ``pix_in_data[13]`` in the SS model, scalar or table, 20 ps earlier. Run by hand on a copy of the views, the check printed::

   FAIL: SS, spec (BUFx2_ASAP7_75t_R, 4 fF): model against the flat netlist, slack in ps: 1 figures read better than flat by more than 0.5 ps, the largest pix_in_data[13] setup rise 84.98 ps against 77.55 ps

The new ``raised_early_arc`` makes the rising clock to output of ``pix_out_valid`` in the TT early model 2 ps later, so output hold reads better than flat where the early arcs are exact::

   FAIL: TT, fast (ideal edges, 0 fF): model against the flat netlist, slack in ps: 1 figures read better than flat by more than 0.5 ps, the largest pix_out_valid hold rise 103.66 ps against 101.66 ps

A first version lowered the table instead. That made hold slack 2 ps worse, the check passed, and the fault was turned round. Both faults in ``signoff/romblon.toml`` expect ``read better than flat``, the sign check's own words, so a crash or a parse error does not count as a catch.

Not checked
-----------

The ``mbist`` and ``shift`` SDC files are checked for form only. The reset ports are not compared, because their bound is an exception that a model does not carry. Edge rates beyond the ranges were not read back. No top-level LVS, DRC or placement was run with the views.
