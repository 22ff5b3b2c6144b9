Romblon-HTC hand-off views
==========================

The block is handed to chip integration as a hard macro. ``make views`` builds its views from the routed database into ``build/views/``, and ``make check-views`` reads them back as a top level would. The LEF abstract, the Liberty models and the spare list are also committed under ``views/``, and sign-off holds each committed file equal to the one just built. Netlists, GDS and SPEF are large and follow every layout, so they are built and never committed.

Revision 2 (release 1.2) has views of its own. ``make views-eco1`` runs the same view stages on the ECO database and writes the same files into ``build/views_eco1/``, and ``make update-views-eco1`` commits the LEF, the Liberty models and the spare list as ``views/romblon_eco1.lef``, ``views/romblon_eco1_func_SS.lib`` (and the others) and ``views/romblon_eco1_spares.csv``. The macro inside keeps its name, ``romblon``. Revision 2's LEF equals revision 1's, and its models differ from revision 1's by at most 0.11 ps (run route-18), from the new wires' coupling. Its spare list has two more columns, ``used`` and, for a used spare, the pins that it drives. ``make check-views-eco1`` reads revision 2's views back as ``make check-views`` does for revision 1.

The derivative ``romblon_compact`` (release 1.3) has views of its own too. ``make views-compact`` runs the same stages on its final database into ``build/views_compact/``, and ``make update-views-compact`` commits ``views/romblon_compact.lef``, ``views/romblon_compact_func_SS.lib`` (and the others) and ``views/romblon_compact_spares.csv``. The macro keeps its name, ``romblon``, and its LEF has the derivative's outline of 198.72 x 99.36 um and its pin places. The models are written at the same edge rates and loads, so the ranges of the integration notes hold for them. ``make check-views-compact`` reads them back, and in run compact-02 no port read better than the flat netlist by over 0.5 ps in any case.

Views
-----

======================================  =============================================================================  ==========================================
File                                    Contents                                                                       Written by
======================================  =============================================================================  ==========================================
``romblon.gds``                         The flow's GDS, cells as instances, streamed with the platform's layer map     copied from ``6_final.gds``
``romblon.v``                           Final netlist without fill, decap and tap cells                                copied from ``6_final.v``
``romblon_supply.v``                    Final netlist with ``VDD`` and ``VSS`` on every cell, physical cells included  ``flow/scripts/views.tcl``
``romblon.spef``                        Parasitics of the routed block, for SS, TT and FF                              copied from ``6_final.spef``
``romblon_func.sdc`` (mbist, shift)     The mode's constraints as the timer holds them                                 ``flow/scripts/views_sdc.tcl``
``romblon.lef``                         Abstract: size, pins, obstructions                                             ``flow/scripts/views.tcl``
``romblon_func_SS.lib`` (TT, FF)        Timing model in ``func``, late arcs                                            ``views_liberty.tcl``, ``derate_model.py``
``romblon_func_SS_early.lib`` (TT, FF)  Timing model in ``func``, early arcs                                           ``views_liberty.tcl``, ``derate_model.py``
``romblon_spares.csv``                  Spare cells: name, master, place, orientation, band                            ``flow/scripts/spare_list.tcl``
======================================  =============================================================================  ==========================================

The netlist with supplies keeps the fill, decap and tap cells, because a top-level LVS needs the decaps and the well taps. The SPEF comes from the flow's final extraction (``rcx_patterns.rules`` of the platform, with the technology LEF's via resistances). ASAP7 has one set of extraction rules, so one file serves every corner and a top reads it at SS, TT and FF alike. Sign-off extracts afresh with its own via resistances, and the port slacks of sign-off equalled those of the flat block on our SPEF within 0.01 ps at SS and FF (run views-02).

Constraints
-----------

Each mode's SDC is read at SS with the routed database and its SPEF, once the clocks are propagated, and written back by ``write_sdc``. The files source nothing, name no path and hold every budget, derate and exception as a number. The clocks, budgets, drivers and loads are those of the specification.

A port budget counts from the arrival of the clock at a reference register, the one that sign-off takes as nearest the mean arrival. ``write_sdc`` keeps it as ``-reference_pin``, so the file is complete for the block's own netlist. A top that sees the block only through its Liberty model adds that pin's arrival to each input budget and subtracts it from each output budget, the late arrival for setup and the early one for hold. Sign-off chooses the register at each corner, so TT and FF take other registers than the written SDC.

======  ========  ===============================================  =========================
Corner  Clock     Reference pin                                    Arrival with drivers (ps)
======  ========  ===============================================  =========================
SS      core_clk  ``u_lane0/u_delay/stage[640]$_DFF_P_/CLK``       278.2 early, 323.2 late
SS      ring_clk  ``u_ring/write_data[25]$_DFFE_PP_/CLK``          155.7 early, 184.3 late
TT      core_clk  ``u_lane1/u_delay/stage[498]$_DFF_P_/CLK``       210.3 early, 243.9 late
TT      ring_clk  ``u_ring/slot_bytes[18]$_DFFE_PP_/CLK``          115.0 early, 135.2 late
FF      core_clk  ``u_lane0/u_apply_r/product[6]$_SDFF_PP0_/CLK``  172.2 early, 198.7 late
FF      ring_clk  ``u_ring/table_word[26]$_DFFE_PP_/CLK``          91.8 early, 107.3 late
======  ========  ===============================================  =========================

The arrivals are those of the release database (run route-16).

Abstract
--------

``write_abstract_lef -bloat_occupied_layers`` writes the block as a ``CLASS BLOCK`` macro of 222.48 x 111.24 um. The pins are placed as in the floorplan.

=====  =====  ====  ========================================================================================================
Edge   Layer  Pins  Ports
=====  =====  ====  ========================================================================================================
west   M4     76    ``pix_in_data``, ``pix_in_valid``, ``pix_in_sof``, ``pix_in_eol``, ``pix_in_ready``
east   M4     76    ``pix_out_data``, ``pix_out_valid``, ``pix_out_sof``, ``pix_out_eol``, ``pix_out_ready``
north  M5     20    ``ring_in_data``, ``ring_in_frame``, ``ring_out_data``, ``ring_out_frame``, ``ring_clk``, ``ring_rst_n``
south  M5     20    ``core_clk``, ``core_rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
=====  =====  ====  ========================================================================================================

``VDD`` and ``VSS`` are the ten M9 straps of each rail, 1.6 um wide and running the height of the block. Every layer that holds a shape (M1 to M9 and the threshold-voltage implants) is obstructed over the whole block, so a top connects to the supplies only at the M9 pins and routes no signal across the block.

Timing models
-------------

The models cover ``func`` at SS, TT and FF. Each holds for the edge rates at the block's pins and the loads at its outputs that the integration notes give to the chip: from an ideal edge to 40 ps at SS, 30 ps at TT and 20 ps at FF, at data and clock inputs alike, and from no load to 8 fF. The flow takes them from ``flow/views.mk``.

The edge rates are 10 to 90% at the pin. They cover the specification's BUFx2 (16.5 ps at ``core_clk`` at SS) and the slow case of the read-back, HB1xp67 with twice the load, whose slowest edges are below. Beyond a range the model may read better than the block.

======  ==================  =================================
Corner  ``core_clk`` (ps)   ``pix_out_ready``, slowest (ps)
======  ==================  =================================
SS      37.1                36.9
TT      24.3                23.3
FF      18.0                16.4
======  ==================  =================================

``write_timing_model`` writes every input check as a scalar, taken at the edge rate that the session sets at each port. A model therefore holds for a range only where each entry is taken where the range makes it worst:

- An input setup check is worst with the slowest data edge, which slows the input buffers, and an ideal clock edge, which makes the capture inside the block earliest.
- An input hold check is worst with an ideal data edge and the slowest clock edge.
- A late clock to output arc is worst with the slowest clock edge, an early one with an ideal clock edge.

Each corner is therefore written in two OpenROAD sessions of its own, one corner loaded in each, because with several corners loaded the fast model takes the slow clock to output. The late session has the slowest clock edge, ideal data edges and 8 fF, and gives the hold checks and the late arcs. The early session has an ideal clock edge, the slowest data edges and no load, and gives the setup checks and the early arcs. The edge rates are set by ``set_input_transition``, on the clocks too. A driving cell on a clock port would be counted into every arc, and the read-back would count it again. A slow clock edge paired with the setup checks, as in the late session, would leave them optimistic for a slow data edge with a sharp clock edge (run views-02).

``write_timing_model`` reads the written ``func`` SDC without its driving cells and without the reference pins, so every arc counts from the block's clock pins. It is written first in its session, because written after other timing its clock to output came out 15 ps late at SS. ``flow/scripts/derate_model.py`` then merges the sessions and corrects what ``write_timing_model`` leaves out, from figures of the flat block taken in the same session:

- The derates. Without them the input checks at SS came out 24 ps optimistic for setup and 22 ps for hold. Each check is moved by what the derates add to its port's slack in its own session, edge by edge.
- A second table for clock to output. A Liberty arc holds one, and the timer does not take the earlier of two parallel arcs for hold. The late arcs go into ``romblon_func_SS.lib`` and the early ones into ``romblon_func_SS_early.lib``, which a top reads with ``-max`` and ``-min``. The checks are the same in both.
- The wire at an output. The tables leave out the wire between the block's output buffer and its pin (13.7 ps at ``pix_out_data[36]`` at SS). Each table is mapped linearly onto itself so that it gives the flat block's derated arrival at 0 fF and at 8 fF, and the output pins lose the capacitance of the block's own net, which the arrivals already hold and which the timer would add again.

A top reads a corner as follows. The model carries the block's own derates, so the top's derates must not apply to its instance. The same SPEF serves the flat netlist at every corner::

   read_liberty -max views/romblon_func_SS.lib
   read_liberty -min views/romblon_func_SS_early.lib

Pessimism
---------

A model read inside its ranges is never better than the flat netlist, and worse by at most a ceiling that follows from the ranges. A setup check reads worse than the flat netlist by the slowing of the data path between the actual data edge and the slowest, plus the slowing of the clock path between an ideal clock edge and the actual one. Both are largest with an ideal data edge and the slowest clock edge, where the late session took the same check. The ceiling of a setup check is therefore its value in the early session less its value in the late session. A hold check is the other way round, and a clock to output arc has as its ceiling the change of the arrival between the two sessions' clock edges. ``derate_model.py`` writes each ceiling beside the models (``model/romblon_func_SS_ceilings.tsv``).

At SS the first input buffer slowed by about 0.36 ps and the clock root buffer by about 0.30 ps per ps of edge rate (run views-02), so 40 ps of each give about 26 ps for an input check and 12 ps for an output arc. The ceilings of each port group are in the table under Accuracy below.

The read-back holds every port to its own ceiling, with 0.5 ps more for the tolerance.

Read-back
---------

``scripts/check_views.py`` reads the views back at SS, TT and FF, in three cases of drivers and loads. Every input is driven, ``core_clk`` and ``ring_clk`` too, and every output is loaded:

========  ==============================  ===========
Case      Driver at every input           Load (fF)
========  ==============================  ===========
spec      ``BUFx2_ASAP7_75t_R``           4
slow      ``HB1xp67_ASAP7_75t_R``         8
fast      none, ideal edges               0
========  ==============================  ===========

In each case the model is placed in ``tests/views/top.v``, a top whose ports are wired straight through, and read in OpenROAD with the LEF and in OpenSTA. The same top is timed flat in OpenSTA with the block's netlist and its SPEF. Because every port of the top is a port of the block, the flat top is the block's netlist linked as the top. Read under ``top.v`` with ``read_spef -path``, OpenSTA left the 192 port nets partly unannotated, and ``pix_out_data[5]`` came out 2.7 ps off the block as sign-off times it. Both tops take the block's ``func`` SDC with each budget moved by the arrival at sign-off's reference pin of the corner, so that both count from the same numbers. The flat top keeps the block's own exceptions, derates and case analysis, and the model's top only what names a port. The sessions run three at a time, each on one thread. The whole check took 2 min 36 s in run views-02, and 2 min 45 s and 3 min 3 s in the clean copies of sign-off's two fault checks.

It prints ``VIEWS FAIL`` and exits with 1 on any miss:

- a missing or empty view, a SPEF that does not start with ``*SPEF``, an SDC that sources a file, names a path or holds a variable, a LEF or Liberty file that does not say which script wrote it;
- a LEF pin away from its edge or layer in the table above, supply pins on another layer than M9, a layer from M1 to M9 without an obstruction;
- a GDS whose top cell is not ``romblon`` alone, whose size differs from the LEF, or that lacks a label for a port or a supply;
- OpenROAD and OpenSTA slacks of the model that differ;
- a setup or hold slack of any pixel, ring or scan port, for either edge at the port, that reads more than 0.5 ps better through the model than on the flat top (the sign check);
- such a slack that reads worse through the model than on the flat top by more than its ceiling and 0.5 ps;
- the flat top in the spec case more than 0.5 ps from the block as sign-off times it, and the block more than 0.5 ps from the sign-off run named by ``--signoff`` at SS and FF (``make check-views`` names the last one).

The resets are not compared. Their bound is a ``set_max_delay -ignore_clock_latency`` of the block's SDC, which a model does not carry.

Accuracy
--------

The model read better than the flat top by at most 0.01 ps in every case, at every corner, on the release database (run route-16, and the same in runs views-02 on route-14's). Its largest pessimism by port group, setup and hold, in ps, in route-16:

======  =====================================  ===========  ==========  ===========  ===========
Corner  Ports                                  spec         slow        fast         Ceiling
======  =====================================  ===========  ==========  ===========  ===========
SS      ``pix_in_data``                        13.5 / 11.3  13.4 / 7.9  15.2 / 12.5  26.5 / 26.2
SS      ``pix_in_valid``, ``sof``, ``eol``     13.5 / 10.4  13.4 / 4.8  15.2 / 12.5  26.5 / 26.2
SS      ``pix_in_ready``                       7.4 / 2.5    0.3 / 5.0   12.5 / 0.0   12.5 / 11.3
SS      ``pix_out_data``                       8.0 / 2.6    0.3 / 5.0   12.5 / 0.0   12.5 / 11.3
SS      ``pix_out_valid``, ``sof``, ``eol``    7.5 / 2.5    0.3 / 5.0   12.5 / 0.0   12.5 / 11.3
SS      ``pix_out_ready``                      12.0 / 12.0  8.8 / 9.8   15.1 / 12.5  26.3 / 26.1
SS      ``ring_in_data``, ``ring_in_frame``    13.4 / 10.6  13.1 / 5.4  15.2 / 12.5  26.5 / 26.2
SS      ``ring_out_data``, ``ring_out_frame``  7.7 / 2.5    0.6 / 4.7   12.5 / 0.0   12.5 / 11.3
SS      ``scan_in``                            13.5 / 10.7  13.3 / 5.5  15.2 / 12.5  26.5 / 26.3
SS      ``scan_out``                           7.4 / 2.6    0.3 / 5.0   12.5 / 0.0   12.5 / 11.3
TT      ``pix_in_data``                        10.0 / 7.7   9.8 / 5.6   11.0 / 8.3   18.5 / 18.2
TT      ``pix_in_valid``, ``sof``, ``eol``     10.0 / 7.2   9.8 / 3.9   11.0 / 8.3   18.5 / 18.2
TT      ``pix_in_ready``                       5.2 / 1.5    1.1 / 3.0   8.3 / 0.0    8.3 / 7.5
TT      ``pix_out_data``                       5.6 / 1.6    1.1 / 3.0   8.3 / 0.0    8.3 / 7.5
TT      ``pix_out_valid``, ``sof``, ``eol``    5.2 / 1.6    1.1 / 3.0   8.3 / 0.0    8.3 / 7.5
TT      ``pix_out_ready``                      9.0 / 8.0    6.6 / 6.7   11.0 / 8.3   18.5 / 18.2
TT      ``ring_in_data``, ``ring_in_frame``    9.9 / 7.2    9.6 / 4.2   11.0 / 8.2   18.4 / 18.2
TT      ``ring_out_data``, ``ring_out_frame``  5.3 / 1.5    1.2 / 2.9   8.2 / 0.0    8.2 / 7.4
TT      ``scan_in``                            10.0 / 7.2   9.7 / 4.3   11.0 / 8.3   18.5 / 18.2
TT      ``scan_out``                           5.1 / 1.5    1.0 / 3.0   8.2 / 0.0    8.2 / 7.4
FF      ``pix_in_data``                        6.0 / 4.5    5.6 / 3.0   6.9 / 5.0    11.4 / 11.2
FF      ``pix_in_valid``, ``sof``, ``eol``     6.0 / 4.2    5.6 / 2.0   6.9 / 5.0    11.4 / 11.2
FF      ``pix_in_ready``                       3.0 / 1.0    0.3 / 1.9   5.0 / 0.0    5.0 / 4.5
FF      ``pix_out_data``                       3.5 / 1.1    0.3 / 1.9   5.0 / 0.0    5.0 / 4.5
FF      ``pix_out_valid``, ``sof``, ``eol``    3.0 / 1.0    0.3 / 1.9   5.0 / 0.0    5.0 / 4.5
FF      ``pix_out_ready``                      5.3 / 4.7    3.6 / 3.7   6.8 / 5.0    11.3 / 11.1
FF      ``ring_in_data``, ``ring_in_frame``    6.0 / 4.2    5.5 / 2.2   6.9 / 5.0    11.4 / 11.2
FF      ``ring_out_data``, ``ring_out_frame``  3.1 / 1.0    0.4 / 1.8   5.0 / 0.0    5.0 / 4.5
FF      ``scan_in``                            6.0 / 4.2    5.6 / 2.3   6.9 / 5.0    11.4 / 11.2
FF      ``scan_out``                           2.9 / 1.0    0.2 / 1.9   4.9 / 0.0    4.9 / 4.5
======  =====================================  ===========  ==========  ===========  ===========

In the fast case the clock to output arcs reach their ceilings, because the late arcs were taken at the slowest clock edge and the clock edge is ideal. Their early arcs are exact there, which is where the fault ``raised_early_arc`` shows. The figures of each case are in the record of run views-02.
