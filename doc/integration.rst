Romblon-HTC integration notes
=============================

Romblon-HTC is delivered as one hardened ASAP7 block, 222.48 um wide and 111.24 um tall, with 16 SRAM macros inside. Four instances sit on the chip, one per channel, and share the register ring. These notes give what a chip integrator needs to place, connect, time and test the block. The port behaviour, the registers and the ring protocol are in the interface note. Every figure names the run that made it, and the runs are listed in ``runs/runs.rst``.

Release 1.4 adds the speed grade ``romblon_1g2``, revision 2 closed at 1.2 GHz in revision 2's outline and pins, and release 1.3 the derivative ``romblon_compact``, the same function in 198.72 x 99.36 um. Each has a section of its own below. Release 1.2 delivers revision 2 of the layout, made from revision 1 (release 1.1) by a change in metal and vias alone. The two revisions have the same outline, pins, cells and clock tree, and their views differ only where noted. A chip that was placed and routed with revision 1 takes revision 2 without a change at the top, apart from the behaviour of ``pix_in_ready`` during table loads below. Figures in these notes are of revision 1 (run route-16) unless they name a revision 2 run.

Release 1.6 mends the core reset at the pixel ports, the table and BIST answers across a core reset, and the BIST status codes, in every level. Every level is laid out anew, and revision 2 is no longer a change in metal alone: it has a layout of its own from its own netlist, with revision 1's outline and pins (``make check-pins-eco1``), and views, SPEF and spare list of its own. Outlines, pins, port budgets, clocks, resets and test access are unchanged, so a chip takes the 1.6 views without a change at the top. The only change at the ports is the reset's timing: the first input transfer after ``core_rst_n`` is released comes one edge later than before (interface note, Resets). The figures of the sections below are of the release 1.2 to 1.4 layouts named in each, and those of the 1.6 layouts are in the README and the run record route-23-24.

Pixel input during table loads
------------------------------

In revision 2, ``pix_in_ready`` falls for 3 core cycles for each table word that the ring master sends while video runs, so that the word's token can enter the pipeline. The upstream sees an ordinary valid/ready stall and must hold its beat, as it must for any low ``pix_in_ready``. At the fastest burst (slots of 8 bytes, a word every 40 core cycles at 1.0 GHz) the input still takes 37 beats in 40 cycles, 1,850 pixels per 1,000 cycles, against the 1,190 that 1.19 Gpixel/s needs, so a full load of the four curves in active video costs the upstream no pixel. Every beat keeps its latency of 28 cycles, and with no burst the input never stalls.

Words are dropped only when the output stalls in mid-burst: at 1.0 GHz never for a stall of up to about 135 cycles that begins 80 cycles or more after the previous stall ended, and always for one of 200 cycles or more (167, 97 and 241 at 1.2 GHz). A stall that begins sooner can find slots still busy from the earlier one, and drop sooner. The ring master should read the OVERRUN bit of each burst's status byte and repeat a burst that reports it. Revision 1 keeps ``pix_in_ready`` high during table loads, so a burst sent during gapless video loses its words after about 160 cycles of line, and the ring master must send bursts during blanking. The interface note gives both rules.

Views
-----

``make views`` builds every view of revision 1 from its routed database into ``build/views/``, and ``make views-eco1`` those of revision 2 into ``build/views_eco1/``. ``make signoff`` builds both. The GDS, the netlists, the SPEF file and the SDC of each mode are built only. ASAP7 has one set of extraction rules, so one SPEF file (``romblon.spef``) serves SS, TT and FF. The LEF abstract and the Liberty models of ``func`` at SS, TT and FF are also committed in ``views/``, revision 2's under names that start with ``romblon_eco1``, and each level's sign-off run holds each committed file equal to the one just built. Revision 2's LEF equals revision 1's, because no pin, obstruction or outline changes. ``make check-views`` reads them back in a top level and holds the port timing to the flat netlist and to the last sign-off run. The note on the hand-off views gives each file, how it is written and how a top reads the Liberty pairs.

Timing models
-------------

The Liberty models hold for the edge rates at the block's pins and the loads at its outputs below. Inside these ranges, a top that times the block by its models reads no port more than 0.5 ps better than the flat netlist with its SPEF, at SS, TT and FF. Outside them it may.

======  ====================================  =====================================  ===================
Corner  Edge at a data input, 10 to 90% (ps)  Edge at a clock input, 10 to 90% (ps)  Load at an output
======  ====================================  =====================================  ===================
SS      ideal to 40                           ideal to 40                            0 to 8 fF
TT      ideal to 30                           ideal to 30                            0 to 8 fF
FF      ideal to 20                           ideal to 20                            0 to 8 fF
======  ====================================  =====================================  ===================

Each entry of a model is taken where these ranges make it worst, so the models read pessimistic. With the specification's BUFx2 drivers and 4 fF loads, the largest pessimism by port group on the release database (run route-16) is below, as setup and hold in ps. The note on the hand-off views derives the ceiling of each entry and gives the slow and fast cases.

=====================================  ===========  ==========  =========
Ports                                  SS (ps)      TT (ps)     FF (ps)
=====================================  ===========  ==========  =========
``pix_in_data``                        13.5 / 11.3  10.0 / 7.7  6.0 / 4.5
``pix_in_valid``, ``sof``, ``eol``     13.5 / 10.4  10.0 / 7.2  6.0 / 4.2
``pix_in_ready``                       7.4 / 2.5    5.2 / 1.5   3.0 / 1.0
``pix_out_data``                       8.0 / 2.6    5.6 / 1.6   3.5 / 1.1
``pix_out_valid``, ``sof``, ``eol``    7.5 / 2.5    5.2 / 1.6   3.0 / 1.0
``pix_out_ready``                      12.0 / 12.0  9.0 / 8.0   5.3 / 4.7
``ring_in_data``, ``ring_in_frame``    13.4 / 10.6  9.9 / 7.2   6.0 / 4.2
``ring_out_data``, ``ring_out_frame``  7.7 / 2.5    5.3 / 1.5   3.1 / 1.0
``scan_in``                            13.5 / 10.7  10.0 / 7.2  6.0 / 4.2
``scan_out``                           7.4 / 2.6    5.1 / 1.5   2.9 / 1.0
=====================================  ===========  ==========  =========

Pins
----

Every signal pin is 24 nm wide on the die edge. Supply pins are the ten VDD and ten VSS straps on M9, 1.6 um wide, running the full core height.

=====  =====  ==================================================================================
Edge   Layer  Pins
=====  =====  ==================================================================================
West   M4     ``pix_in_data`` (pixel 0 in the north part, pixel 1 in the south part), ``pix_in_valid``, ``pix_in_sof``, ``pix_in_eol``, ``pix_in_ready`` between them
East   M4     ``pix_out_data``, ``pix_out_valid``, ``pix_out_sof``, ``pix_out_eol``, ``pix_out_ready``, in the same order
North  M5     ``ring_clk``, ``ring_rst_n``, ``ring_in_frame``, ``ring_in_data``, ``ring_out_data``, ``ring_out_frame``, from x = 93 um to 129 um
South  M5     ``core_clk``, ``core_rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, from x = 71 um to 151 um
=====  =====  ==================================================================================

Signals inside the block use M2 to M7, and M8 and M9 carry the grid. The abstract obstructs every layer over the whole block, so a top connects to the supplies at the M9 pins only and routes no signal across the block.

Clocks
------

``core_clk`` runs at 1.0 GHz and ``ring_clk`` at 200 MHz. They are asynchronous, and every crossing between them is synchronized inside the block. The insertion delay from each clock pin to the registers, for balancing at the top level, is given below from the clock report by region of run route-16 (``make clock-report``), over every register and macro clock pin. The report covers SS and FF. At TT, sign-off gives mean arrivals of 227 ps on ``core_clk`` and 125 ps on ``ring_clk``.

==========  ======  ============  ============  ============
Clock       Corner  Min (ps)      Mean (ps)     Max (ps)
==========  ======  ============  ============  ============
core_clk    SS      274.1         300.7         320.0
core_clk    FF      161.1         179.4         194.2
ring_clk    SS      168.1         170.0         174.3
ring_clk    FF      94.6          96.0          98.9
==========  ======  ============  ============  ============

Port budgets
------------

The ports are timed against the mean clock arrival at the port registers. The budget is the part of the period that the block leaves to the outside, as the specification gives it, and the same in ``func`` and ``mbist``. The block's part is the rest of the period, and the slack is what is left of it in the block as sign-off times it, in run route-16, in ``func``. ``mbist`` gives the same figures.

==========================================  ==========  ============  ==============  ============
Ports                                       Direction   Budget (ps)   Setup slack     Hold slack
                                                                      at SS (ps)      at FF (ps)
==========================================  ==========  ============  ==============  ============
``pix_in_data``                             in          650           +60.2           +19.9
``pix_in_valid``, ``sof``, ``eol``          in          650           +84.2           +22.7
``pix_in_ready``                            out         650           +154.5          +61.9
``pix_out_data``                            out         450           +305.6          +50.4
``pix_out_valid``, ``sof``, ``eol``         out         450           +313.3          +55.0
``pix_out_ready``                           in          450           +58.8           +20.6
``ring_in_data``, ``ring_in_frame``         in          2,000         +2,633.7        +23.2
``ring_out_data``, ``ring_out_frame``       out         2,000         +2,688.5        +48.2
``scan_in``                                 in          500           +234.9          +12.2
``scan_out``                                out         500           +301.4          +35.3
==========================================  ==========  ============  ==============  ============

The pixel inputs use the most of their part: ``pix_in_data`` leaves 60 ps of its 350 ps. The ring ports, with 3 ns of the 5 ns ring period inside the block, leave over 2.6 ns. The scan ports are budgeted at half a period in the at-speed modes only so that the paths from and to the chain ends stay timed. In ``shift`` they have 2 ns each way at 100 MHz.

Resets
------

Each reset port is asynchronous and active low, and passes a two-stage synchronizer of its own clock. ``core_rst_n`` must stay low for at least 16 core cycles and ``ring_rst_n`` for at least 4 ring cycles. Both clocks must run during reset. The two resets are independent and may be released in any order, and the interface note gives what each one does and how an interrupted handshake recovers. In test mode the synchronizers are bypassed and both reset ports act directly.

Power
-----

The block has one supply, VDD at 0.7 V nominal (0.63 V at SS), on the M9 straps. The macro views are typical only, so every figure that includes the macros is an estimate.

==============================================  ==========  ======================  ==============================
Mode                                            Power (mW)  Static drop, VDD, VSS   Run
==============================================  ==========  ======================  ==============================
``func``, workload, TT                          92.6        1.16%, 1.12%            sign-off, route-16
``func``, the timer's default activity, SS      191         3.59%, 3.90%            ``make mode-power``, route-16
``shift``, every net at half the 100 MHz rate   10.9        0.18%, 0.18%            ``make mode-power``, route-16
==============================================  ==========  ======================  ==============================

Sign-off takes the macros' power from their Liberty views at the workload's activity: 65.6 of the 92.6 mW, about 4.3 mW for a 256-word macro and 3.4 mW for a 64-word one. That is well above the 1.5 and 0.6 mW that the plan assumed for the drop, so the sign-off drop is the pessimistic one. The two lower rows come from one estimate of the flow for both modes, fed from the straps rather than the M9 pins, with every macro at 1.5 or 0.6 mW in ``func`` and a tenth of that in ``shift``. During shift all 16 macros stay enabled and clocked, and by that estimate shift draws about a twentieth of the power of ``func`` and its drop is a twentieth too, so neither needs a limit of its own.

Memory test and scan
--------------------

The memory test is started and read over the ring. The exact frames, the timing and the refusal cases are in the BIST access section of the interface note. The test itself takes 2,562 core cycles. The bench run ``test=mbist`` counts 2,620 core cycles at 1.0 GHz from the status byte of the start frame to the poll that first reads ``BIST_DONE``, within the 4,000 allowed, and 2,666 at 1.2 GHz, where the ring's share of that time is more core cycles. The test reports one fail flag per macro.

Every register is on one of 8 scan chains of SDFH flops. SDFH has only QN, so every stage inverts, and a chain of odd length gives ``scan_out`` the inverse of what entered at ``scan_in``. The chains are stitched by location after placement, so their order follows the layout of each run. The table is that of run route-13, as ``scripts/scan_capture.py`` prints it into ``build/scan_capture/chains.txt``.

=====  ===============  ================  ======  ================================================  ==============================================
Chain  In               Out               Length  First flop                                        Last flop
=====  ===============  ================  ======  ================================================  ==============================================
0      ``scan_in[0]``   ``scan_out[0]``   831     ``u_stream_in/port_data[39]$_DFF_P_``             ``u_lane1/u_decode_g/linear[6]$_SDFF_PP0_``
1      ``scan_in[1]``   ``scan_out[1]``   831     ``u_lane1/u_decode_g/linear[12]$_SDFF_PP0_``      ``u_lane1/u_delay/stage[326]$_DFF_P_``
2      ``scan_in[2]``   ``scan_out[2]``   831     ``u_lane1/u_delay/stage[382]$_DFF_P_``            ``u_lane1/u_delay/stage[446]$_DFF_P_``
3      ``scan_in[3]``   ``scan_out[3]``   831     ``u_lane1/u_delay/stage[442]$_DFF_P_``            ``u_lane1/u_delay/stage[626]$_DFF_P_``
4      ``scan_in[4]``   ``scan_out[4]``   831     ``u_lane1/u_delay/stage[748]$_DFF_P_``            ``u_lane1/u_delay/stage[743]$_DFF_P_``
5      ``scan_in[5]``   ``scan_out[5]``   831     ``u_lane1/u_apply_r/carry_21[7]$_DFF_P_``         ``u_lane1/u_delay/stage[812]$_DFF_P_``
6      ``scan_in[6]``   ``scan_out[6]``   830     ``u_lane1/u_delay/stage[868]$_DFF_P_``            ``u_lane1/u_apply_g/carry_21[12]$_DFF_P_``
7      ``scan_in[7]``   ``scan_out[7]``   830     ``u_lane1/u_encode_b/position_23[5]$_DFF_P_``     ``u_lane1/u_encode_b/sum_25[20]$_DFF_P_``
=====  ===============  ================  ======  ================================================  ==============================================

The test protocol:

- ``test_mode`` is held at 1 for the whole test. The clock gates are then transparent, the reset synchronizers and the macro outputs are bypassed, and the ring-domain registers take ``core_clk`` through the clock mux, so ``core_clk`` is the only clock. ``ring_clk`` is held low.
- Shift runs at 100 MHz. The tester drives ``scan_in``, ``scan_en``, ``core_rst_n``, ``ring_rst_n`` and ``ring_clk`` 2 ns after the rising edge of ``core_clk`` and strobes ``scan_out`` 2 ns before the next one. These are the budgets of the ``shift`` mode.
- A pattern is 831 shift cycles with ``scan_en`` at 1, then one capture cycle with ``scan_en`` at 0, also at 100 MHz. The next load unloads the capture.
- In test mode both reset ports act directly as synchronous resets at the capture edge. ``core_rst_n`` also drives the chip enable of every macro, so it must take both values over the patterns for the macro inputs to be observed.
- At capture, each macro's inputs are observed by flops in its wrapper: the chip enable, write enable and address directly, and each data bit folded with a loaded observe flop into the read register. The macro outputs are bypassed, so an unknown macro output reaches no scan flop.

The scan capture test (``make scan-capture``) checks the last two points on the final netlist, with every macro replaced by a model whose outputs are unknown. In run route-16 it loaded 16 random patterns, found no unknown bit among the 106,336 unloaded, and found every one of the 660 macro input pins observed: 44 of 44 on each 256x34 macro, 42 of 42 on each 256x32 macro and 36 of 36 on each 64x28 macro. The clock pins are not counted, and their edges were checked on their own.

Spare cells
-----------

The block carries 944 spare cells in 32 clusters spread over the lane bands and the middle band, so that every row of the standard-cell area lies within 22.4 um of a cluster centre (run spares-01). The plan gives their kinds and areas. ``views/romblon_spares.csv`` lists each one with its master, its lower left corner in um, its orientation and its band (``lane0``, ``middle`` or ``lane1``). ``make views`` writes the list from the final database, and sign-off holds the committed list equal to the built one.

A spare's name starts with ``spare_``. Its inputs are tied low by a TIELO of its cluster and its outputs are open. The gates and tie cells are dont_touch, and the flops are not, so that the tree builder can take one over. A spare flop is on no scan chain, and its clock, data, scan input and scan enable pins are tied. It is not in the chain table above and adds nothing to the shift length.

The stitcher, the scan shift and capture tests and the flow's constraint check leave out exactly the ``spare_`` instances. To keep a real register from hiding among them, the target check (``make check-targets``) fails unless the ``spare_`` instances of the final database equal the committed list by name and master, each is of a spare master, every input is on a tie net, every output is open and every gate is dont_touch.

Revision 2 uses 6 of the 944 spares, all gates, and keeps their names. ``views/romblon_eco1_spares.csv`` has two more columns than revision 1's list: ``used``, and for a used spare the pins that it drives. The target check of revision 2 (``make check-targets-eco1``) holds a used spare to its new connections (every input on a driven signal net and none on a tie, the output driving exactly the listed pins) and every other spare to the rules above. The plan lists the spares used and what each does. A later change that uses a spare flop must also put it on a chain, because the scan tests leave out every ``spare_`` flop.

The derivative ``romblon_compact``
----------------------------------

Release 1.3 also delivers the derivative ``romblon_compact``, revision 2's function in a fifth less area for a chip that places the block in a smaller slot. Its ports, registers, ring protocol, port budgets, resets, memory test and scan protocol are revision 2's, and everything above holds for it but for the figures in this section, which are of run compact-02. A top level that used revision 2 takes the derivative with a new outline, new pin places and its own views.

==================  ======================  ======================
Outline             Width x height (um)     Area (um2)
==================  ======================  ======================
Revision 2          222.48 x 111.24         24,749
Derivative          198.72 x 99.36          19,745
==================  ======================  ======================

The pins keep their edges, layers and order, spread over the same fractions of each edge as in revision 2, so every pin moves toward its edge's centre and the pitch shrinks with the edge. The supply pins are nine VDD and nine VSS straps on M9, 1.6 um wide, running the full core height.

=====  =====  =====================================================================
Edge   Layer  Pins
=====  =====  =====================================================================
West   M4     ``pix_in_*``, data pins of a pixel 1.14 um apart
East   M4     ``pix_out_*``, data pins of a pixel 1.14 um apart
North  M5     ring pins from x = 83.5 um to 115.3 um, 1.67 um apart
South  M5     ``core_clk``, ``core_rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, from x = 63.6 um to 135.1 um
=====  =====  =====================================================================

Clock insertion delay from each clock pin to the registers and macro clock pins, from the clock report by region (``make clock-report-compact``). At TT, sign-off gives mean arrivals of 222 ps on ``core_clk`` and 120 ps on ``ring_clk``.

==========  ======  ============  ============  ============
Clock       Corner  Min (ps)      Mean (ps)     Max (ps)
==========  ======  ============  ============  ============
core_clk    SS      275.5         295.4         319.7
core_clk    FF      162.0         175.7         195.3
ring_clk    SS      161.3         163.5         171.3
ring_clk    FF      90.0          91.7          96.8
==========  ======  ============  ============  ============

The port budgets are revision 2's. What the block leaves of its part of the period, in ``func``, with the specification's drivers and loads (``make check-views-compact``, which equals sign-off within 0.01 ps):

==========================================  ==============  ============
Ports                                       Setup slack     Hold slack
                                            at SS (ps)      at FF (ps)
==========================================  ==============  ============
``pix_in_data``                             +66.3           +14.7
``pix_in_valid``, ``sof``, ``eol``          +98.2           +16.6
``pix_in_ready``                            +136.7          +72.5
``pix_out_data``                            +312.8          +49.6
``pix_out_valid``, ``sof``, ``eol``         +323.1          +53.3
``pix_out_ready``                           +45.7           +15.0
``ring_in_data``, ``ring_in_frame``         +2,671.6        +13.3
``ring_out_data``, ``ring_out_frame``       +2,702.0        +50.5
``scan_in``                                 +247.3          +12.3
``scan_out``                                +277.5          +39.1
==========================================  ==============  ============

Every input port's first cell stands within 6 um of its pin, so the edge at a pin stays inside the ranges of the timing models above, and the models of ``views/romblon_compact*`` hold within those ranges as revision 2's do.

==============================================  ==========  ======================  ==============================
Mode                                            Power (mW)  Static drop, VDD, VSS   Run
==============================================  ==========  ======================  ==============================
``func``, workload, TT                          92.6        1.20%                   sign-off, compact-02
``func``, the timer's default activity, SS      161         5.03%, 4.17%            ``make mode-power-compact``
``shift``, every net at half the 100 MHz rate   6.5         0.18%, 0.17%            ``make mode-power-compact``
==============================================  ==========  ======================  ==============================

The same power flows through a grid of the same pitch over less area, so the drop is higher than revision 2's at every activity (revision 2: 1.16% on the workload, 3.59% and 3.90% at the default activity). The workload's drop is the one that sign-off holds to 2%. The scan chains have the same lengths (830 and 831 flops), stitched by the derivative's own placement, and its spare list ``views/romblon_compact_spares.csv`` has 947 spares in 32 clusters, every row within 23.0 um of a cluster centre.

The speed grade ``romblon_1g2``
-------------------------------

Release 1.4 delivers the speed grade ``romblon_1g2``, revision 2's function closed with ``core_clk`` at 1.2 GHz (833 ps) at SS, so that one copy carries an 8K60 channel. Its ports, registers, ring protocol, port budgets, resets, memory test and scan protocol are revision 2's, and everything above holds for it but for the figures in this section, which are of run speed-05. Its outline and pins are revision 2's: ``views/romblon_1g2.lef`` has revision 2's size and every pin with the same direction, use, layer, shapes and order (``make check-pins-1g2``), so a chip can place either grade in the same slot. Its timing models, SPEF and spare list are its own.

The port budgets stay as absolute delays, because the upstream link and the mixer keep their timing, so the block's part of the period is 183 ps at the west pixel inputs and 383 ps at the east. ``ring_clk`` stays at 200 MHz, and ``shift`` at 100 MHz with revision 1's constraints. The scan ports are budgeted at half the period, 416.5 ps, in the at-speed modes. What the block leaves of its part, in ``func``, with the specification's drivers and loads (``make check-views-1g2``, which equals sign-off within 0.01 ps). Hold is given at SS too, where the west inputs are tightest.

==========================================  ==============  ============  ============
Ports                                       Setup slack     Hold slack    Hold slack
                                            at SS (ps)      at SS (ps)    at FF (ps)
==========================================  ==============  ============  ============
``pix_in_data``                             +6.2            -1.2          +10.7
``pix_in_valid``, ``sof``, ``eol``          +17.8           +0.5          +13.7
``pix_in_ready``                            +8.3            +115.9        +55.0
``pix_out_data``                            +128.1          +114.1        +55.7
``pix_out_valid``, ``sof``, ``eol``         +137.6          +115.1        +55.3
``pix_out_ready``                           +44.6           +47.1         +9.6
``ring_in_data``, ``ring_in_frame``         +2,627.4        +86.2         +28.7
``ring_out_data``, ``ring_out_frame``       +2,676.8        +106.2        +47.9
``scan_in``                                 +158.2          +56.5         +16.2
``scan_out``                                +203.5          +79.7         +35.5
==========================================  ==============  ============  ============

The timing models read no port better than the flat netlist by over 0.5 ps in any case, but their pessimism, up to 13.5 ps at SS, is larger than what the west inputs keep: a top that times the speed grade by ``views/romblon_1g2_func_SS*.lib`` reads ``pix_in_data`` at -6.7 ps of setup and -11.2 ps of hold at SS. A chip that closes the west edge of the speed grade must time it flat, with the netlist and SPEF.

The registers behind the west pixel inputs are clocked by a branch of their own from the clock root, of RVT buffers, so their arrival follows the mean differently at SS and FF than the rest of the tree does. Clock insertion delay from each clock pin to the registers and macro clock pins, from the clock report by region (``make clock-report-1g2``):

==========  ======  ============  ============  ============
Clock       Corner  Min (ps)      Mean (ps)     Max (ps)
==========  ======  ============  ============  ============
core_clk    SS      269.0         297.0         324.1
core_clk    FF      143.3         180.0         200.0
ring_clk    SS      165.0         167.7         178.3
ring_clk    FF      92.1          94.3          101.6
==========  ======  ============  ============  ============

During a table load in active video the input takes 45 beats in each 48-cycle word slot at 1.2 GHz, 2,250 Mpixel/s, while an 8K60 line delivers 2,376 Mpixel/s. If the ring master loads tables during a line, the upstream must hold back up to 407 pixels by the end of a 7,680-pixel line and catch up in the 1,120 pixels of blanking. The output carries the same gaps, so the mixer sees ``pix_out_valid`` fall for 3 cycles per word and receives the line at the same 2,250 Mpixel/s, up to 407 pixels late at its end. An upstream and a mixer that cannot absorb that must have table loads kept to blanking, where neither sees a gap. Without a table load the block takes 2,400 Mpixel/s and neither side waits.

==============================================  ==========  ======================  ==============================
Mode                                            Power (mW)  Static drop, VDD, VSS   Run
==============================================  ==========  ======================  ==============================
``func``, workload, TT                          111.1       1.39%, 1.35%            sign-off, speed-05
``func``, the timer's default activity, SS      220         4.22%, 4.93%            ``make mode-power-1g2``
``shift``, every net at half the 100 MHz rate   11.0        0.18%, 0.18%            ``make mode-power-1g2``
==============================================  ==========  ======================  ==============================

Sign-off takes the macros at their full read rate at 1.2 GHz, 1.8 mW for a 256-word macro and 0.72 mW for a 64-word one. The SLVT cells, 370 of 64,465, all come from setup repair.

The memory test takes 2,666 core cycles at 1.2 GHz (see Memory test and scan). The scan chains keep their lengths of 830 and 831 flops, stitched by the speed grade's own placement, and its spare list ``views/romblon_1g2_spares.csv`` comes from its own layout, with no spare in use.

Known limitations
-----------------

- The speed grade keeps little margin at its west pixel inputs: in run route-29 they keep +11.9 ps of setup and +6.3 ps of hold at SS, in every mode.

- The SRAM macros have typical-only timing views. Their delays carry a 10% derate at every corner, and every figure that rests on them (macro paths, power, static drop) is an estimate.
- The sign-off DRC deck runs on 56 of the die's 276 windows, which the sign-off command chooses, not on the whole die. The SRAM macros have no layout in the kit, so DRC and LVS take them as their LEF pins.
- The backgrounds of the memory test are solid, so faults between bits of one word are not excited (see the interface note).
- Capture runs at the 100 MHz shift rate, so scan does not test the block at speed.
- The Liberty models have scalar input checks and clock arcs, taken where the allowed edge rates make each worst, so they do not follow the edge at a pin and read up to 15 ps pessimistic at SS (Timing models above). The reset ports are not read back, because their bound is a ``set_max_delay`` that a model does not carry.
- The SPEF view comes from the flow's own extraction, not from sign-off's, and is one extraction for every corner.
- No top-level LVS, DRC or placement was run with these views.
- Revision 2's change used spare gates only. No spare flop has been connected, stitched into a chain and tested.
- The memory test reports a fail flag per macro, not the failing address or bit.
