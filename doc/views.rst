Romblon-HTC hand-off views
==========================

The block is handed to chip integration as a hard macro. ``make views`` builds its views from the routed database into ``build/views/``, and ``make check-views`` reads them back as a top level would. The LEF abstract, the Liberty models and the spare list are also committed under ``views/``, and sign-off holds each committed file equal to the one just built. Netlists, GDS and SPEF are large and follow every layout, so they are built and never committed.

Views
-----

======================================  =============================================================================  ==========================================
File                                    Contents                                                                       Written by
======================================  =============================================================================  ==========================================
``romblon.gds``                         The flow's GDS, cells as instances, streamed with the platform's layer map     copied from ``6_final.gds``
``romblon.v``                           Final netlist without fill, decap and tap cells                                copied from ``6_final.v``
``romblon_supply.v``                    Final netlist with ``VDD`` and ``VSS`` on every cell, physical cells included  ``flow/scripts/views.tcl``
``romblon_SS.spef`` (TT, FF)            Parasitics of the routed block                                                 copied from ``6_final.spef``
``romblon_func.sdc`` (mbist, shift)     The mode's constraints as the timer holds them                                 ``flow/scripts/views_sdc.tcl``
``romblon.lef``                         Abstract: size, pins, obstructions                                             ``flow/scripts/views.tcl``
``romblon_func_SS.lib`` (TT, FF)        Timing model in ``func``, late arcs                                            ``views_liberty.tcl``, ``derate_model.py``
``romblon_func_SS_early.lib`` (TT, FF)  Timing model in ``func``, early arcs                                           ``views_liberty.tcl``, ``derate_model.py``
``romblon_spares.csv``                  Spare cells: name, master, place, orientation, band                            ``flow/scripts/spare_list.tcl``
======================================  =============================================================================  ==========================================

The netlist with supplies keeps the fill, decap and tap cells, because a top-level LVS needs the decaps and the well taps. The SPEF comes from the flow's final extraction (``rcx_patterns.rules`` of the platform, with the technology LEF's via resistances). ASAP7 has one set of extraction rules, so the three corner files are the same extraction. Sign-off extracts afresh with its own via resistances, and the port slacks of sign-off equalled those of the flat block on our SPEF within 0.01 ps (run views-01).

Constraints
-----------

Each mode's SDC is read at SS with the routed database and its SPEF, once the clocks are propagated, and written back by ``write_sdc``. The files source nothing, name no path and hold every budget, derate and exception as a number. The clocks, budgets, drivers and loads are those of the specification.

A port budget counts from the arrival of the clock at a reference register, the one that sign-off takes as nearest the mean arrival. ``write_sdc`` keeps it as ``-reference_pin``, so the file is complete for the block's own netlist. A top that sees the block only through its Liberty model adds that pin's arrival to each input budget and subtracts it from each output budget, the late arrival for setup and the early one for hold. At FF sign-off takes another register than the written SDC, since it chooses at each corner.

======  ========  ==========================================  =========================  ==============================
Corner  Clock     Reference pin                               Arrival with drivers (ps)  Arrival, ideal clock port (ps)
======  ========  ==========================================  =========================  ==============================
SS      core_clk  ``u_tables/slot_busy[2]$_SDFFE_PP0P_/CLK``  278.7 early, 320.0 late    270.9 early, 309.7 late
SS      ring_clk  ``u_ring/write_data[20]$_DFFE_PP_/CLK``     154.8 early, 183.2 late    147.3 early, 173.2 late
FF      core_clk  ``u_lane0/u_delay/stage[666]$_DFF_P_/CLK``  171.2 early, 197.6 late    167.6 early, 192.9 late
FF      ring_clk  ``u_ring/shadow_rescale[6]$_DFFE_PP_/CLK``  91.2 early, 106.7 late     87.6 early, 102.1 late
======  ========  ==========================================  =========================  ==============================

The arrivals are those of run views-01.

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

The models cover ``func``, at SS, TT and FF. Each corner is written in an OpenROAD session of its own, because with several corners loaded the fast model takes the slow clock to output. ``write_timing_model`` reads the written ``func`` SDC without its driving cells and without the reference pins, so every arc counts from the block's clock pins, with ideal slew at the ports. Left in, the driving cell of a clock port would be counted into every arc.

The model is written first in its session, because written after other timing its clock to output came out 15 ps late at SS. ``flow/scripts/derate_model.py`` then corrects what ``write_timing_model`` leaves out, from figures of the flat block taken in the same session:

- The derates. Without them the input checks at SS came out 24 ps optimistic for setup and 22 ps for hold. Each check is moved by what the derates add to its port's slack, edge by edge.
- A second table for clock to output. A Liberty arc holds one, and the timer does not take the earlier of two parallel arcs for hold. The late arcs go into ``romblon_func_SS.lib`` and the early ones into ``romblon_func_SS_early.lib``, which a top reads with ``-max`` and ``-min``. The checks are the same in both.
- The wire at an output. The tables leave out the wire between the block's output buffer and its pin (13.7 ps at ``pix_out_data[36]`` at SS). Each table is moved so that it gives the flat block's late or early arrival under the specification's load of 4 fF, and the table's own slope takes over at other loads. The output pins lose the capacitance of the block's own net, which the arrivals already hold and which the timer would add again.

A top reads a corner as follows. The model carries the block's own derates, so the top's derates must not apply to its instance::

   read_liberty -max views/romblon_func_SS.lib
   read_liberty -min views/romblon_func_SS_early.lib

The checks at the inputs and the clock tree arcs are scalar, so the model does not follow the slew at a pin. With the specification's BUFx2 drivers, the input setup slack at SS reads up to 7.9 ps better at the top than on the flat block (run views-01).

Read-back
---------

``scripts/check_views.py`` places the block in ``tests/views/top.v``, a top whose ports are wired straight through, and reads the LEF and the Liberty pair in OpenROAD and the Liberty pair in OpenSTA. It prints ``VIEWS FAIL`` and exits with 1 on any miss:

- a missing or empty view, an SDC that sources a file, names a path or holds a variable, a LEF or Liberty file that does not say which script wrote it;
- a LEF pin away from its edge or layer in the table above, supply pins on another layer than M9, a layer from M1 to M9 without an obstruction;
- a GDS whose top cell is not ``romblon`` alone, whose size differs from the LEF, or that lacks a label for a port or a supply;
- OpenROAD and OpenSTA slacks that differ;
- the worst setup and hold slack of any pixel or ring port, for either edge at the port, more than 2 ps from the flat block's, with the budgets counted from the clock ports;
- the same with drivers on the data inputs and the budgets moved by the reference arrivals, more than 10 ps from the flat block as sign-off times it;
- the flat block's port slacks more than 0.5 ps from those of the sign-off run named by ``--signoff`` (``make check-views`` names the last one).

The figures and their differences are in the record of run views-01.
