Romblon-HTC design plan
=======================

Romblon-HTC converts a stream of HLG or PQ pixels to HLG or PQ, applying the HLG system-gamma OOTF or its inverse on the way. It takes two pixels per beat and returns two pixels per beat, one pixel per lane per core cycle, with a fixed latency. The block is one flat ASAP7 macro of about 48,000 cells and 16 SRAM macros, closed at 1.0 GHz at the SS corner (0.63 V, 100 C). Four instances sit on a UHD format converter, one per channel, and share a register ring.

This plan is the specification. The ports, registers and ring protocol are in the interface note, and the number formats, table entries and the lane's stage-by-stage arithmetic in the chapter on arithmetic and tables.

Function
--------

Each lane converts one pixel of three 12-bit nonlinear codes (R, G, B):

#. Decode. Three segmented-linear evaluators invert the input transfer function (the PQ EOTF or the HLG inverse OETF, both from Recommendation ITU-R BT.2100) into linear light. Each evaluator reads its own 256-entry table of segment bases and slopes, addressed by the top 8 bits of the code and interpolated with the low 4 bits. The result is an internal float with a 6-bit biased exponent and an M-bit mantissa (M = ``MANTISSA_WIDTH``).
#. Luminance. Y = 0.2627 R + 0.6780 G + 0.0593 B, the BT.2020 weights.
#. Gain. log2(Y) from a 64-entry table, times the frame exponent, exp2 from a 64-entry table, times the peak-rescale factor. The gain is therefore rescale x Y^exponent.
#. Apply. The delayed R, G and B are multiplied by the gain.
#. Encode. Three segmented evaluators re-encode to 12-bit codes (the PQ inverse EOTF or the HLG OETF), each reading its own 256-entry table, rounded and clamped to 0 to 4095 (or to 256 to 3760 with narrow-range output).

The two conversions differ only in their tables and frame parameters:

* HLG to PQ at a nominal peak Lw: the gain applies the HLG OOTF, Lw x Y^(gamma - 1), scaled by 1/10000 for the PQ signal, with system gamma = 1.2 + 0.42 log10(Lw / 1000) (Recommendation ITU-R BT.2100, HLG OOTF). So exponent = gamma - 1 and rescale = Lw / 10000.
* PQ to HLG at Lw: the display light normalized to Lw passes the inverse OOTF (Report ITU-R BT.2390, conversion between PQ and HLG). Its gain is (10000 / Lw)^(1/gamma) x Y^(1/gamma - 1), where Y is the PQ-decoded luminance. So exponent = 1/gamma - 1 and rescale = (10000 / Lw)^(1/gamma). Light above Lw saturates in the encoder.

A luminance of zero gives a gain of zero, so black stays black for either exponent sign. The OOTF-off option sets the gain to the rescale factor alone.

Sizing
------

The sizing parameter is ``MANTISSA_WIDTH``, planned 16 and accepted from 14 to 18. It sets the width of the arithmetic after each table read and of the RGB delay line. It does not change the tables, which fill their macro widths exactly, nor the throughput or the latency. We set it at the first synthesis to come nearest 48,000 cells (the run records give the counts at each width that was synthesized), which gave 14, the smallest accepted width.

Each lane has 8 macros: three ``fakeram7_256x34`` (decode), one ``fakeram7_64x28`` each for log2 and exp2, and three ``fakeram7_256x32`` (encode). The block has 16, with 4,708 um2 of macro area (6 x 375.1, 6 x 351.1 and 4 x 87.8 um2).

The first estimate was about 48,000 cells, 20,000 a lane and 8,000 shared. The synthesized netlist at width 14 has 57,476 standard cells, about 25,200 a lane and 7,000 shared, and that count replaces the estimate. The table gives it by unit, as ``scripts/cell_units.py`` prints it from the synthesized hierarchy of run route-13. Flops are counted with the cells.

=====================================  ======  ======  ======  ======  =====
Unit                                   Lane 0  Lane 1  Shared  Total   Flops
=====================================  ======  ======  ======  ======  =====
Decode (x3)                            2,214   2,214           4,428   306
Luminance                              3,452   3,472           6,924   526
Gain (log2, exponent, exp2, rescale)   6,299   6,299           12,598  882
Apply (x3)                             4,560   4,560           9,120   444
Encode (x3)                            4,527   4,551           9,078   534
RGB delay line                         1,980   1,980           3,960   1,920
SRAM wrappers with BIST muxes (x8)     2,160   2,160           4,320   676
Clock gates and lane glue              10      10              20      2
Ring node                                              1,453   1,453   306
Parameter banks                                        197     197     46
Table loader                                           1,664   1,664   197
Pipeline control                                       967     967     223
Stream in and out                                      2,358   2,358   530
MBIST controller                                       356     356     48
Resets, clock mux, synchronizers, top                  33      33      6
Total                                  25,202  25,246  7,028   57,476  6,646
=====================================  ======  ======  ======  ======  =====

The lanes carry the whole difference. The estimate gave only the lane and shared totals, so the units cannot be held against it one by one. What the netlist shows:

- The hand pipeline. Every multiply is split into a partial-product stage and an adder stage, and the operands that a later stage needs travel with it, so the gain path alone holds 441 flops a lane and the arithmetic units 1,346 a lane.
- Multiplier width. The gain path has four multiplies (log2 interpolation, exponent, exp2 interpolation, rescale) and apply three, each on (M + 1)-bit mantissas with full-width partial-product trees. At M = 14 they take 6,300 cells a lane in the gain and 4,560 in apply, 43% of each lane.
- The RGB delay line holds 16 stages of 3 x (M + 6) bits, that is 960 flops a lane (1,980 cells).
- The SRAM wrappers hold each macro's read register (the read data is registered after the bypass mux), the scan observe flops of the macro inputs and the BIST compare, 4,320 cells for the 16 macros.

The shared units come in under their estimate. No function was changed and no cell added to reach a size.

Pipeline
--------

A beat takes 28 core cycles from port to port, against the 34 allowed. The input port register is rank 0 of the pipeline, the lane has ranks 1 to 26, and the output port register is the last stage. Against the first budget, exp2 took one more stage and apply one less, so that every stage holds either a partial-product tree or a carry-propagate adder.

=========================  ======  =====  ==============================================================
Unit                       Stages  Ranks  Work
=========================  ======  =====  ==============================================================
Input buffer               1       0      Port register and skid entries; decode table address from code[11:4]
Decode (x3)                4       1-4    Table read, read register, base + slope x code[3:0], normalize to float
Luminance                  4       5-8    Weight products, product adders, align and add, normalize
Gain, log2                 4       9-12   Table read, read register, interpolation tree, adder with the exponent
Gain, exponent             2       13-14  log2(Y) x frame exponent: tree, adder
Gain, exp2                 4       15-18  Table read, read register, interpolation tree, adder and limit
Gain, rescale              2       19-20  x peak-rescale factor: tree, adder, normalize, saturate
Apply (x3)                 2       21-22  R, G and B x gain: tree, adder, normalize, saturate
Encode (x3)                4       23-26  Table read, read register, interpolation tree with rounding, adder, clamp
Output buffer              1              Port register and skid entries
Total                      28
=========================  ======  =====  ==============================================================

Every macro's read data is registered in its own stage, after the scan bypass mux, before any arithmetic uses it. The macro's clock-to-output is 240 ps in its typical-only view with the 10% derate, which leaves too little of the cycle for a multiply. The RGB delay line holds R, G and B from the decode output (rank 4) to the apply input (rank 20), 16 stages of 3 x (M + 6) bits. The exact rank of each operation is given in the chapter on arithmetic and tables.

Multiplies of 16 by 16 bits take two stages at SS, and each stage holds either a partial-product tree or a wide adder, never both. The gain path (log2, exponent, exp2, rescale, apply) is the known risk, so it was written and placed first.

Flow control
------------

The pipeline never holds data with enables. It moves on one registered signal, ``advance``, which drives one clock gate per unit and lane (five per lane: decode, luminance, gain, apply with the delay line, encode) through its own copy of the ``advance`` register. The gated branches include the SRAM clocks, so a frozen pipeline also holds every macro's read data. Each gate's enable is its ``advance`` copy ORed with the core reset and with BIST active.

``advance`` is computed at the east edge from registers only. It counts the beats held at the output (the port register and the buffer) and adds the beats that can still arrive from the last two lane ranks, because a stall seen at one edge takes effect at the next. It stays high while they all fit into the port register and the 3 buffer entries, so an empty or draining pipeline always advances. ``pix_out_ready`` drives the output register's load and the output buffer's read pointer in the same cycle, so a beat is never offered twice or lost, and it reaches ``advance`` only through those registers.

* Output buffer. Up to two beats can arrive after the output stops taking them (one at the edge at which the stall is seen and one at the next), and the port register holds one more. The buffer has 3 entries behind the port register.
* Input buffer. ``pix_in_ready`` is a register, so a beat can arrive after the block decides to stop taking them. The input buffer has 2 skid entries behind the port register, which loads from the pins with no logic in front.

With ``pix_out_ready`` high no bubble is inserted, so the latency is the same for every beat and the block sustains two pixels per cycle.

Frame parameters
----------------

The shadow registers (exponent, rescale, options) are written in the ring domain and take effect by a commit, a four-phase request and acknowledge between the domains. The core copies the shadow into its pending bank, acknowledges and arms the bank. The next SOF beat that leaves the input buffer while the bank is armed is tagged, and every unit that uses a parameter loads it from the pending bank only when the tagged beat reaches it. Every pixel of a frame therefore uses one set.

* The core does not copy while a tagged beat is still between the input and the last unit that loads a parameter. The acknowledge then waits, so the pending bank never changes under a tagged beat.
* A second commit before any SOF has been tagged replaces the pending bank, which also serves bring-up with the stream stopped.
* The armed flag resets to 1, and the pending bank has no reset. The first SOF after a core reset is therefore tagged and reloads every unit from the pending bank. Without this, a reset that caught a tagged beat between the exponent unit and the encoder would leave later frames with the new exponent and the old rescale factor.

Tables
------

Table words cross from the ring by a four-phase handshake, one held word at a time. Burst words sit in 8-byte slots, so a word arrives every 8 ring cycles (40 ns), longer than the handshake's round trip of about 6 ring cycles. The core copies each word into a queue of 4 entries and acknowledges at once. The loader turns each queued word into a token that replaces one beat at the input. A token is let in only at a cycle in which no beat is waiting, so a table write never changes the latency of a beat. When the token reaches the read stage of its table, every copy of that curve is written in the same cycle, and the queue entry is freed.

A queue of 4 words drains one word per free input slot. It fills only if no slot is free for 4 slots of 40 ns, that is during a stall of more than about 150 core cycles in mid-burst, or during gapless video. A word that finds the queue full is dropped and reported.

A full load of the four curves is 640 words in 8-byte slots plus the frame overheads, about 5,200 ring cycles or 26 us.

Clocks, modes and resets
------------------------

============  =========  =====================================  ===========================================================
Clock         Period     Uncertainty (setup, hold)              Contents
============  =========  =====================================  ===========================================================
core_clk      1.000 ns   30 ps, 10 ps                           Pixel pipeline, stream buffers, core side of the crossings, table loader, MBIST
ring_clk      5.000 ns   150 ps, 10 ps                          Ring node, shadow registers, table staging, status copies
============  =========  =====================================  ===========================================================

The clocks are asynchronous. Only the synchronized request and acknowledge levels, and held data qualified by them, cross between the domains.

===========  ===================================================================================================
Mode         Setting
===========  ===================================================================================================
``func``     Both clocks at speed, ``test_mode`` and ``scan_en`` 0, the BIST select register 0 by case analysis
``mbist``    As ``func`` with the BIST select register free, so both sides of each wrapper mux and the select's own transition are timed
``shift``    ``test_mode`` 1; ``scan_en`` free, so shift and capture are both timed; core_clk at 10 ns; the ring-domain registers take core_clk through the clock mux, so there is one clock and no crossing
===========  ===================================================================================================

Each reset port passes a two-stage reset synchronizer of its own clock and then acts as a synchronous reset, because no ASAP7 scan flop has an asynchronous reset. Only control state is reset (valid bits, the SOF and EOL flags that travel with them, the tag and tokens, state machines, counters, handshake levels). Datapath registers and every register that the other domain samples as held data have no reset, so a reset of one domain never changes data while the other copies it.

The core's synchronized reset clears only the two port handshake registers, ``pix_in_ready`` and ``pix_out_valid``, and is the core reset level that the ring sees. One register later it clears every other core register. The ports are therefore low at every edge at which the logic behind them is reset, and no beat is taken into a reset. In test mode this register is bypassed with the synchronizers. The synchronizers themselves have no reset, so through its own reset the core keeps seeing ``RUN`` and the ring's request levels.

The table and memory test acknowledges have no reset of their own. They fall with the request, also during a core reset, and the core acts on no request while it is in reset. An answer given before a core reset is therefore held until the ring has taken it, and no table word or memory test start is acted on twice. A commit is different: its acknowledge is reset, and the core copies again after the reset if the ring still requests.

During core reset every clock-gate enable is forced on, so the synchronous reset reaches the gated registers, and every SRAM chip enable and write is blocked.

The minimum reset lengths cover the synchronizer and the clearing:

* ``core_rst_n``: 2 cycles of synchronizer, 1 of the core reset register, 1 cycle to clear every gated register with the gates forced on, and enough length for the ring domain's two-stage synchronizer to see the core's reset level, which needs at least one whole ring cycle. We specify 16 core cycles, which is 3.2 ring cycles at 1.0 GHz and 2.7 at 1.2 GHz.
* ``ring_rst_n``: 2 ring cycles of synchronizer and 1 to clear, rounded up to 4 ring cycles (20 core cycles). The core sees the request levels fall within 3 core cycles.

What each reset does at the ports and in the registers is in the interface note.

Crossings
---------

==========  ===========  ===================================================  ===========================================
From        To           Signals                                              Scheme
==========  ===========  ===================================================  ===========================================
ring        core         commit, table write, BIST start                      Four-phase request, two-stage synchronizer
ring        core         RUN                                                  Level, two-stage synchronizer
ring        core         shadow parameters, table word                        Held data, qualified by the request
core        ring         acknowledges, BIST busy and done, core reset level   Two-stage synchronizer
core        ring         table result, BIST refusal, BIST fail flags          Held data, qualified by ack or done
ports       each domain  ``core_rst_n``, ``ring_rst_n``                       Reset synchronizer
==========  ===========  ===================================================  ===========================================

Held data and the inputs of the synchronizers get a ``set_max_delay -ignore_clock_latency`` of one core period, held data also ``set_false_path -hold``. There are no clock groups and no blanket false paths.

BIST busy and done change at one core edge at the end of a test, but each crosses in a synchronizer of its own, so the ring can see one a ring cycle before the other. The ring therefore holds busy from the cycle that sees it until done or the core reset level is seen. The core reset level is the synchronizer's output, two core edges ahead of the register that clears busy and done, so with the bound of one core period on the crossing the ring sees the reset no later than the fall of done.

MBIST
-----

The controller runs March C- (10 operations a word: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0) with solid backgrounds on all 16 macros at once. One address sequencer serves the 256-word macros and one the 64-word macros. The test takes 2,560 cycles of operations, plus the start synchronization (about 3 cycles), the compare pipeline (3 cycles) and the done flag, well inside the 4,000 core cycles allowed. It is started from a ring register only while the stream is stopped, and it reports done and one fail flag per macro. While it runs, every clock gate on a macro branch is enabled, so a low ``pix_out_ready`` cannot stop it.

Scan
----

Every register is a scan flop (SDFH, which has only QN, so chains invert), stitched by location into 8 chains whose lengths differ by at most 5%. In ``test_mode`` the clock gates are transparent, the reset synchronizers are bypassed, the macro outputs are bypassed by the wrapper muxes, and the macro inputs are captured by observe flops. No chain ends on the first stage of a synchronizer.

Floorplan
---------

The die is a rectangle twice as wide as it is tall, sized for 54% utilization of cells and macros over the core. The planning estimate of about 6,000 um2 of cells and 4,708 um2 of macros gave a core of 10,708 / 0.54 = 19,830 um2, that is 199 um by 100 um. The trial synthesis at ``MANTISSA_WIDTH`` 14 recomputed it from 7,419 um2 of cells, counted with every flop at the area of its scan flop, which gives the outline below. It is fixed from the RTL freeze on.

============  ======================  ======================
Outline       Width x height (um)     Area (um2)
============  ======================  ======================
Die           222.48 x 111.24         24,749
Core          218.16 x 106.92         23,325
============  ======================  ======================

The core keeps a margin of 2.16 um (eight rows) inside the die on each side. Cells and macros fill 54.13% of the core at the floorplan.

Data flows west to east along the long side.

* Lane 0 takes the north half and lane 1 the south half. Pixel 0 pins are in the north part of the west and east edges, pixel 1 pins in the south part, and the flags and handshakes between them.
* The input registers sit on the west edge, and the decode macros stand just east of them, so the 650 ps input budget is spent on wire and not logic. The encode macros stand near the east edge and the output registers on it.
* The 42 um tall macros sit flush with the north edge for lane 0 and the south edge for lane 1, never rotated by 90 degrees, because their pins are on M4 on one side. Pins face the logic that drives them, with channels wide enough for the hold buffers that the pins need (about five buffers an input pin).
* The log2 and exp2 macros sit in the middle of each lane beside the gain logic. The MBIST controller, the pipeline control and the ring node are placed by the placer in the middle band between the lanes.

The ring node serves both lanes and the shared control, so its place is left to the placer, which puts it in the middle band. A fence at the north edge centre cost 9% more wire and did not route (runs route-07 and route-08). Its ports stay on the north edge, and the floorplan check holds each ring port's register within 60 um of its pin and the node's centre within the middle half of the core height. The ring ports meet their 2.0 ns budgets with a wide margin in ``func`` and ``mbist``, which give the same figures (run route-13):

==================  ===============  ===============
Ring paths          Setup, SS        Hold, FF
==================  ===============  ===============
Input to register   +2.634 ns        +24 ps
Register to output  +2.690 ns        +49 ps
==================  ===============  ===============

Spare cells
~~~~~~~~~~~

The base layers carry spare gates, so that a late logic fix costs metal masks and not a new floorplan. A stage of its own (``3_1b_spares.odb``) inserts them after global placement, and detailed placement legalizes them with the rest. Clusters lie on three lines, one along the middle of each third of the core height: the lane 1 band, the middle band and the lane 0 band. Each line has 8 columns, the fewest that keep a point halfway between two lines and two columns within 23 um of a centre. That radius is 2 um under the 25 um target, which leaves room for the cluster's own spread. A site that falls on a macro moves to the nearest row, and wherever a row is still farther than 23 um from every centre, the stage adds a cluster there. The rows, macros and core are found by query. In run spares-01 this gave 24 clusters on the grid and 8 more in the channels between the tall macros, and every row was then within 22.4 um of a cluster centre.

Each cluster holds the gates below, and every other cluster two scan flops. The kit has no two-input multiplexer, so an AO22 with one of the cluster's inverters on its select serves as one. Every spare is LVT, like the flops and the clock buffers, so that a fix on a critical path keeps its speed.

===========  =======================  ================  =====  ==========
Kind         Master                   Per cluster       Total  Area (um2)
===========  =======================  ================  =====  ==========
Inverter     ``INVx2_ASAP7_75t_L``    4                 128    7.5
Buffer       ``BUFx2_ASAP7_75t_L``    3                 96     7.0
Buffer       ``BUFx4_ASAP7_75t_L``    1                 32     3.3
NAND2        ``NAND2x1_ASAP7_75t_L``  3                 96     8.4
NOR2         ``NOR2x1_ASAP7_75t_L``   3                 96     8.4
AOI21        ``AOI21x1_ASAP7_75t_L``  2                 64     7.5
OAI21        ``OAI21x1_ASAP7_75t_L``  2                 64     7.5
AOI22        ``AOI22x1_ASAP7_75t_L``  1                 32     4.7
OAI22        ``OAI22x1_ASAP7_75t_L``  1                 32     4.7
XOR2         ``XOR2x1_ASAP7_75t_L``   2                 64     11.2
Multiplexer  ``AO22x1_ASAP7_75t_L``   2                 64     8.4
Scan flop    ``SDFHx1_ASAP7_75t_L``   2 in every other  32     11.7
Tie          ``TIELOx1_ASAP7_75t_L``  4 or 5            144    6.3
Total                                                   944    96.3
===========  =======================  ================  =====  ==========

In run spares-02 the 944 spares were 1.5% of the 63,310 routed cells and 1.1% of the standard-cell area. Every spare's name starts with ``spare_``, followed by its band, its cluster's number from west to east and its kind (``spare_lane0_3_nand2_1``). Every input is tied low by a TIELO of the cluster, one to every six cells, and every output is open. The gates and the tie cells and nets are dont_touch, so repair never sizes, buffers or removes them. The flops are not, because a dont_touch register stops the tree builder (ODB-0370). Their clock, data, scan input and scan enable pins are tied, so the tree builder never reaches them, and the scan stitcher leaves them off the chains.

Power and layers
----------------

Signals route on M2 to M7. Cells are LVT and RVT, with SLVT for at most 25% of cells. The grid has rails on M1 and M2 and straps on M8 and M9, with the block's supply pins on M9, and only the intermediate straps that the drop needs, so signal tracks are kept. Each macro gets a macro grid reaching its M4 supply pins. Static drop stays within 2% per rail, counting 1.5 mW for each 256-word macro and 0.6 mW for each 64-word macro on top of the cells' power (macros alone: 12 x 1.5 + 4 x 0.6 = 20.4 mW).

RTL freeze
----------

The RTL is frozen at commit 245470a. The placed and routed runs after it met timing with no RTL change. A later RTL change needs a reason from a report, the review table or a failing test.

Changes after the freeze, each with its reason:

- Registers held in unpacked arrays (the RGB delay line, the MBIST address and compare delays, the output buffer, the input skid buffer, the table slots and order queue, the token ranks) are packed arrays, so synthesis infers no memory. Reason: the sign-off comparison of the routed netlist with the RTL (``rtl``, runs route-01 to route-04) could not pair about 850 registers, whose names synthesis had changed through memory inference, widening and a copied read pointer. No function changes.
- The ring node's burst curve is read from the register address byte, which is loaded in the same cycle from the same byte; the second register was a copy that synthesis merged. The top byte of the read value and the luminance products keep their flops (``keep``), because synthesis merged or removed flops with a constant or shared next state, which then started from another state than the RTL's. Same reason and runs.

- The table loader keeps each word's curve in its slot, taken on a store like the slot's address and word, and the order queue holds slot numbers only; the token's curve is read from its slot. The write buses read a slot into a named word before taking its low bits. Reasons: the sign-off crossing check of the first full run from a clean checkout (route-05) found the order queue taking the ring's held curve in ``mbist`` through a shift multiplexer whose enable does not follow from the request synchronizer, and the four-state reset check could not compile a part select of a packed array read at a variable index.

With these changes the comparison with the RTL proves all registers and outputs equal, and the crossing check passes, on the synthesized netlist (trial runs fix-rtl and fix-rtl-2 in the run table).

Verification
------------

The bit-exact Python model writes the table images and the test vectors. The self-checking SystemVerilog testbench is written from this plan and the interface note, independently of the RTL, and compares every output beat with the model's vectors. Its runs are short, and one is the sustained workload that prints the throughput and latency figures and gives the activity for power. Sign-off is ``signoff run signoff/romblon.toml`` in all three modes at SS and FF. Our own scripts measure what that command does not: utilization, SLVT share, scan chain lengths and flush, MBIST cycles, latency, and the four-state reset check.

Revision 2, a metal-only change
-------------------------------

Release 1.2 changes the block by metal alone, on release 1.1's routed database with the base layers frozen, under the ECO rules of the requirements. The change is called ``eco1``, and the layout it gives is revision 2. Revision 1 (releases 1.0 and 1.1) stays buildable and signed off as it is.

Changes
~~~~~~~

* Table words during active video. ``pix_in_ready`` is held low while a table token waits at the input (``token_request``, a register output of the table loader), so the head empties and the token enters. In revision 1 a token waited for a gap in the input, so a burst sent during gapless video filled the 4 queue slots after about 160 cycles of line and dropped the later words with ``OVERRUN``, and a curve reloaded when the HDR format switched in live video was corrupted unless the ring master paced every burst to blanking.
* The ID register reads ``0x5248_02MM``, where revision 1 reads ``0x5248_01MM``.

The interface note derives the behaviour: the input gives up 3 cycles a word, so it takes 37 of every 40 cycles during the fastest burst (1,850 pixels per 1,000 cycles, against the 1,190 that 1.19 Gpixel/s needs); every beat keeps its latency of 28 cycles; and a word is dropped only while the output stalls in mid-burst, never for a stop of up to 135 cycles that begins 80 cycles or more after the previous stop ended, and always for one of 200 or more. Nothing else changes. With no burst the block behaves exactly as revision 1 (2,000 pixels per 1,000 cycles), beats and tokens keep the order in which they reach the head, and a memory test start with a token waiting is still refused, because the queue is not empty.

Implementation
~~~~~~~~~~~~~~

* ``rtl/``, ``tb/``, the flow scripts and ``signoff/romblon.toml`` stay as at release 1.1, so ``make`` still builds revision 1. ``eco/eco1/rtl.patch`` (the ready term in the input stream unit, the request routed to it by the top, the ID value in the ring node) and ``eco/eco1/tb.patch`` are applied by ``make eco1-sources`` to copies under ``build/eco1``. ``make eco1-synth`` synthesizes the patched RTL as the release was synthesized, and that netlist is the reference of the equivalence check.
* The bench patch adds the test ``burst``. It loads all four curves (640 words) at the fastest slot rate while the input is gapless and ``pix_out_ready`` is high, and stalls the output for 2.5 and for 5 word slots in mid-burst (100 and 200 cycles at 1.0 GHz), with a model of the queue slots that predicts which word is dropped. It prints the words lost and the input rate during the load. The sign-off command allows twelve bench runs and revision 1 uses all twelve, so revision 2's tables run (``+test=tables +seed=4``) calls the burst cases in place of its two cases that asserted revision 1's behaviour (a burst during gapless video that drops its last words, and four words queued behind gapless video), and ``+test=burst`` runs them alone. The ID check expects ``0x5248_02MM``. Every other test is unchanged.
* The ECO is a stage of its own on revision 1's ``6_final.odb``. It finds the registers and the spare clusters by query and connects the spare cells named in the table below. No cell is added, removed, moved, resized or flipped, fill, taps and ties included.
* Only the changed nets are routed. The incremental router also moves neighbouring nets and clock trunks, and a metal-only change cannot add hold buffers while hold at FF has 6.8 ps. The global router therefore runs in a session in which every other net is held as special wiring, so that only the changed nets get guides, and the detailed router runs on a copy of the patched database in which every other net keeps its wire and has no guide. The detailed router does not check corner spacing against special wiring, which is why it does not run in the first session (run record eco1-18-19). The changed nets' wires are spliced into the patched database, and the stage stops if any other net's wire differs from the release's.
* Two levels are signed off: ``romblon`` (revision 1, ``signoff/romblon.toml``) and ``romblon_eco1`` (revision 2, ``signoff/romblon_eco1.toml``). The second includes the same locked limits, takes its synthesized netlist from the patched RTL, and has a ``[frozen]`` table that starts at revision 1's routed database, keeps ports, placement, base layers, clock tree, pins, pin order and outline, and lists every routing and via layer, with the changed nets as its only exceptions. Its own goals are no burst word lost, at least 1,850 pixels per 1,000 cycles during the fastest burst, and the memory test's 2,620 cycles of revision 1.
* Revision 1's views and spare list stay as they are. Revision 2's views are built from the ECO database into ``build/views_eco1`` and committed as ``views/romblon_eco1*``. Its spare list marks the used spares, and the target check holds a used spare to its new connections and every other spare to the rules of revision 1.

Spare cells of revision 2
~~~~~~~~~~~~~~~~~~~~~~~~~

The ready register sits on the west edge at (10, 54) um, and the request register of the table loader, placed by the placer, at (115, 54) um. The ID bits sit at (117, 69) um in the ring node. The stage takes the ready logic from the cluster nearest the ready register and the rest from the cluster nearest the request and ID registers, which is the same cluster.

================  ===============================  =====================================================  ========================================
Term              Spare cell                       Inputs                                                 Output
================  ===============================  =====================================================  ========================================
Request repeater  ``spare_middle_4_buffer_1``      request register's QN                                  the long net west, about 110 um
Ready, and        ``spare_middle_0_nand2_2``       old next state, repeater                               ``eco1_ready_next_n``
Ready, invert     ``spare_middle_0_inverter_0``    NAND2 output                                           ready register's D (``eco1_ready_next``)
ID bit 8, invert  ``spare_middle_4_inverter_0``    old next state of bit 8                                ``eco1_read_bit8_next_n``
ID bit 8, clear   ``spare_middle_4_aoi21_1``       load, ID decode, INV output                            bit 8's D, next & ~(load & ID)
ID bit 9, set     ``spare_middle_4_mux_0`` (AO22)  load, ID decode, old next state of bit 9 on B1 and B2  bit 9's D, next | (load & ID)
================  ===============================  =====================================================  ========================================

The request register's QN is the inverted request, because the scan flop has only QN. The repeater keeps the request register's own net short: without it that net would carry the whole 110 um, with a QN edge of about 300 ps at SS (placement estimate). The load strobe and the ID decode are found from the top byte of the read value, whose registers only the ID sets: each loads AO21(load, ID decode, hold).

Revision 2 from release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.6 changes the shared RTL (the reset and crossing mends in the sections on resets and crossings), so revision 1 gets a new netlist and a new layout. The metal-only stage finds its gates by the shapes that release 1.1's synthesis gave them and stops on the new netlist, so revision 2 is laid out from its own netlist instead, like the derivative and the speed grade:

* ``VARIANT=rev2`` takes revision 2's synthesized netlist from ``make eco1-synth`` and revision 1's settings (``flow/settings/rev2.mk``), with the die set to revision 1's 396 core rows.
* Its pins and outline are held to revision 1's abstract (``make check-pins-eco1``), so a chip places either revision in the same slot.
* ``signoff/romblon_eco1.toml`` reads the new databases and has no ``[frozen]`` table, because the layout is no longer a change in metal alone. The goals stay.
* The metal-only stage (``flow/eco1.mk``, ``flow/views_eco1.mk``, ``flow/checks_eco1.mk`` and the ``eco1_*`` scripts) stays in the tree, outside ``make signoff`` and CI. It runs at commit be6ce65 (release 1.5).

The derivative ``romblon_compact``
----------------------------------

Release 1.3 adds a derivative of the block for a chip that asks for the same shape in a fifth less area. Its function is revision 2's exactly, so its sources are the patched copies that ``make eco1-sources`` writes, its netlist is the synthesis of those copies, and it is judged by revision 2's bench. It is laid out anew by the same stages as revision 1, with the settings of the flow variant ``compact``, and signed off at the level ``romblon_compact`` (``signoff/romblon_compact.toml``) on its own locked limits. Revisions 1 and 2 stay as released.

Outline
~~~~~~~

The limits allow a die of at most 19,800 um2, twice as wide as it is tall. The outline is set in rows, because the floorplan stage sizes the core from a utilization and rounds to the nearest row: at 68.3% it asks for 352.9 rows, rounds to 353 and gives a die of 199.26 x 99.63 um, 19,852 um2, over the limit. With 352 core rows of 0.27 um and the release's margin of eight rows on every side:

============  ======================  ======================
Outline       Width x height (um)     Area (um2)
============  ======================  ======================
Die           198.72 x 99.36          19,745
Core          194.40 x 95.04          18,476
============  ======================  ======================

Cells and macros fill 68.3% of the core at the floorplan (7,910 um2 of cells with every flop at the area of its scan flop, and 4,708 um2 of macros), against 54.1% in the release. The floorplan check holds the 352 rows, the die area and aspect against the limits, and the 68.3% to within one point.

Density
~~~~~~~

The macros and their keep-outs take the same area whatever the die, so the density is budgeted on the rows that they leave, not on the core. With the release's keep-outs (2.16 um east and west, 1.08 um north and south) the compact core would leave about 11,100 um2 of rows, which the release's cells fill to 71% at the floorplan and about 76% routed. The keep-out is needed on the pin side, where the macro pins are reached on M4 and the hold buffers of the pins stand, so it stays at 2.16 um on the west side of every macro. On the three sides without pins it is cut to 0.54 um, ten sites beside the macro and two rows above and below. That is wider than any spacing rule between the rails and the macros' M1 to M3 obstructions, and every row still ends on a tap, which the tap stage checks.

=================================  =======================  =======================
Rows and cells at the floorplan    Release                  Derivative
=================================  =======================  =======================
Core                               23,325 um2               18,476 um2
Rows left by macros and keep-outs  15,944 um2               12,133 um2
Cells                              7,906 um2                7,910 um2
Density of the rows                49.6%                    65.2%
Global placement density           0.60                     0.76
=================================  =======================  =======================

The placement density of the variant keeps the release's headroom of about ten points over the density of the rows. The trial (run compact-01), which ran through the clock tree and global routing before the floorplan was fixed, set no padding and no blockage, because no GCell of its global routing overflowed. Its setup margin at global routing was 3 ps below the release's by the same script, which left the floorplan as planned.

Macro places and channels
~~~~~~~~~~~~~~~~~~~~~~~~~

The topology is the release's. The decode macros stand 10 um from the west core edge with 10 um channels between them, the encode macros 8 um from the east edge with the same channels, and the log2 and exp2 macros 4 um apart about the core's centre line. The core loses 24 um of width, which comes out of the central area between the decode and encode columns (84.5 um wide against 108.3 um), where the gain, luminance, apply and encode logic sits.

* The two 42 um tall macros of a column leave a middle band of 11.0 um (y = 44.18 to 55.20 um, 23 um in the release), with 36 rows between the north and south keep-outs. It carries the flags and handshakes and the west-to-east traffic between the macro columns.
* Each channel between two tall macros keeps 7.3 um of rows (10 um less the pin-side keep-out of the macro east of it and the narrow one of the macro west of it), against 5.7 um in the release, for the read registers, BIST muxes, observe flops and hold buffers at the pins.
* The pins of every macro face west in both lanes, because lane 1 uses MX.

Pins, grid and spares
~~~~~~~~~~~~~~~~~~~~~

The pins keep the release's order and layers, spread over the same fractions of each edge, so their pitch scales with the edge. The 36 data pins of a pixel on the west and east edges are 1.14 um apart (1.27 um in the release), the ring pins on the north edge 1.67 um (1.87 um) from x = 83.5 to 115.3 um, and the scan and test pins on the south edge lie between x = 63.6 and 135.1 um. Every ring port register stays within 60 um of its pin, as the floorplan check holds. Every cell on an input port's net is moved within 6 um of its pin before global routing, because the tree stage's hold repair had left the first buffer of two ring inputs 15 um away, where the rows beside the pins were full, and the pin's edge then fell outside the range of the timing models (run compact-01).

The grid keeps its plan: rails on M1 and M2, straps on M5 at 6.48 um, M8 at 5.4 um and M9 at 21.6 um, with the extra straps over the 64-word macros. The same power in less area raises the drop. Our estimate on the first placed database, with the timer's default activity and the macro powers of route-11, read 2.37% on VDD against 1.76% for the release by the same method (reports ``3_place_ir.txt``), highest on the rows east of the north and south encode columns, which reach only one M5 strap pair. Sign-off on the workload read 1.20% (run compact-02, limit 2%), so no strap was added.

The spare stage keeps its mix and its planning radius of 23 um. On the compact core it placed 32 clusters (18 on three lines of six columns and 14 in the channels), 947 spares, and every row lies within 23.0 um of a cluster centre.

Settings by variant
~~~~~~~~~~~~~~~~~~~

Each variant has a settings file, ``flow/settings/base.mk`` for revision 1 (the release's values) and ``flow/settings/compact.mk`` for the derivative, with a stamp of its own. Only the stages that read a setting depend on that stamp: floorplan (outline), macros, grid and taps (places and keep-outs), global placement (density), spares (reach) and global routing (the reach of port cells). ``flow/config.mk`` stays as released and holds no variant setting that a stage reads, so a trial of the derivative neither synthesizes nor rebuilds revision 1. The derivative's synthesis is revision 2's netlist, copied into the variant's folder only when its content changes.

The speed grade ``romblon_1g2``
-------------------------------

An 8K60 channel brings 8,800 x 4,500 pixels a frame with blanking, 2,376 Mpixel/s during a line, which two pixels per cycle carry at 1.188 GHz. Release 1.4 adds a speed grade of revision 2 closed at 1.2 GHz at SS, so that one copy of the block carries such a channel. It keeps revision 2's function, outline and pins, so that a chip can place either grade in the same slot. It is signed off at the level ``romblon_1g2`` (``signoff/romblon_1g2.toml``) on its own locked limits, with revision 2's sources and bench read through ``design_1g2.json``. Revisions 1 and 2 and the derivative stay as released.

Targets
~~~~~~~

* ``core_clk`` at 0.833 ns in ``func`` and ``mbist`` at SS, 0.63 V, 100 C, with revision 2's uncertainties and 5% OCV. ``ring_clk`` stays at 5 ns and scan shift at 10 ns.
* The port budgets stay absolute (650 ps west, 450 ps east, 2.0 ns on the ring), because the upstream link and the mixer do not speed up with the core. The block keeps 183 ps of the period at the west pixel ports and 383 ps at the east.
* Function, latency (28 cycles), throughput (2 pixels per cycle), table loads in video (no word lost, at least 1,850 pixels per 1,000 cycles in the bench's fastest burst), the memory test (March C- within 4,000 core cycles) and scan (8 chains within 5%) are revision 2's, judged by the bench at 0.833 ns.
* Static drop within 2% per rail with the macros at their full read rate at 1.2 GHz (1.8 mW for 256 words, 0.72 mW for 64), SLVT at most 25% of cells, clock-pin slew at most 60 ps at TT, signals on M2 to M7 and supplies on M8 and M9, and revision 1's spare cells.

The bench at both clocks
~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off runs every bench run at the level's first clock, so the speed grade's bench runs at 0.833 ns against a ring clock of 5 ns, a ratio of 6.0 where the earlier levels run 5.0. The bench keeps every length that the ring sets in ring cycles, or in word slots of 8 ring cycles, and converts it by the two periods, and it makes the core clock of whole-picosecond phases so that its period is exact. At 1.0 ns it gives the released logs line for line, and at 0.833 ns every run passes on revision 2's RTL (run record bench-01-03). The interface note gives the burst rate, the drop thresholds and the memory test's count at both clocks.

During the fastest burst a word arrives every 48 core cycles at 1.2 GHz and costs 3 input cycles, so the input takes 2,250 Mpixel/s, less than the 2,376 of an 8K60 line. Over a 7,680-pixel line the upstream falls about 407 pixels behind, the output to the mixer has the same gaps, and both catch up in the 1,120 pixels of blanking. The ring master can instead keep table loads to blanking.

Layout
~~~~~~

The speed grade has its own synthesis and settings, in a flow variant ``1g2`` with a stamp of its own (``flow/settings/1g2.mk``), so that its trials rebuild no released level. The outline is set in rows, 396 as in revision 2, so the die is revision 2's 222.48 x 111.24 um whatever the netlist's area, and the pins are placed by the same stage. ``make check-pins-1g2`` holds the speed grade's LEF abstract to revision 2's committed one: outline, and every pin by direction, use, layer, shapes and order.

Synthesis maps revision 2's sources, with the patch below, at 833 ps to LVT and RVT, as in revision 1. The constraints of ``func`` and ``mbist`` (``constraints/1g2/``) run ``core_clk`` at 833 ps. Every bound of one core period follows the clock, and the scan ports' at-speed budgets are half the period, 416.5 ps. ``shift`` keeps revision 1's constraints with its 10 ns clock. The chains pass from core registers into ring registers, and at 833 ps against 5 ns the timer's nearest core edge comes 2 ps before the ring's capture, so those scan links carry a bound of one core period with hold not checked, like the other crossings. ``scan_en`` is 0 in both at-speed modes, so they carry no data there. The bound names the ring registers' scan inputs that a core register drives through buffers, which exist only once the chains are stitched.

The trial ran revision 2's sources through placement, the tree and global routing with the released stages. Its failing endpoints fell into four classes (run record speed-01-04):

* The scan links into the ring registers above, 23 register groups at up to -422 ps.
* The luminance sum of lane 1 (``distance_6`` to ``total_7``, a barrel shift and a three-input add in 23 cells), -71 ps after placement and -77 ps after the tree. Setup repair with SLVT closed it with 114 SLVT cells after placement.
* ``pix_out_ready`` into the output buffer's entries, short by 1.7 ps at placement with ideal clocks. This is the path of design review S-2. The port reached the write enable of all three entries through one buffer with 26 loads.
* Hold at the west pixel inputs, 75 endpoints short by up to 32.7 ps after the tree, with setup and hold slack together of a few ps.

The output buffer now writes every arriving lane beat into the entry at the write pointer, which is always free, while the pointers and the count still move only when the beat is stored. ``pix_out_ready`` then reaches the port register, the pointers and the count only. The change is the patch ``eco/1g2/rtl.patch`` on revision 2's sources, which ``make 1g2-sources`` applies to a copy in ``build/1g2``. ``make prove-1g2-stream-out`` proves the patched output buffer equal to revision 2's at every output, cycle for cycle from reset, by k-induction, and the locked bench runs on the patched copy.

Setup repair may take SLVT cells, only for the cells of failing paths and only in setup repair. The stage stops if they pass a quarter of the cells, hold buffers stay LVT or RVT, and a hold buffer that setup repair swapped to SLVT returns to LVT. The clock gates are LVT, like the tree's buffers.

The west pixel inputs have 183 ps of the period, counted from the mean clock arrival at the registers. With the released tree the port registers hang below four LVT delay buffers that balance them against the gated branches, and on extracted wires they came 32 ps late at SS and 22 ps late at FF, which left their hold 33 to 41 ps short at every corner with setup and hold slack together of only 21 to 28 ps. A hold buffer costs about twice its FF delay at SS, so no buffer could close them. The port registers now have a branch of their own from the clock root: two RVT buffers and four leaves along the west edge (``WEST_PORT_STAGES``). RVT delay falls more from SS to FF than that of the LVT tree, so the registers come later at SS and earlier at FF against the mean, which widens the window at both corners. Their paths are repaired for hold to a margin of 5 ps, and every other path to the stage's margin.

The earlier stages estimate the clock wires of the gated branches tens of ps away from their extraction at SS, so the last hold misses show only on extracted wires. A hold ECO stage (``flow/scripts/hold_eco.tcl``) extracts the routed database, reads the constraints again so that the port budgets count from the mean arrival on those wires, repairs hold at both corners to 5 ps with setup kept, gives an endpoint still below zero a BUFx12f of its own at the register where 30 ps of setup slack pay for it, places only the new buffers, and routes again from the guides of every net. On the routed database the detailed router broke the connectivity of nets that the ECO had not touched and stopped, so the stage takes every wire out first. The runs and their figures are in the run record speed-01-05. In run speed-05 one west input stayed 1.2 ps short of hold at SS.

On revision 2's netlist of release 1.6 the tree stage's repair, on estimated wires, put up to three hold buffers on a west input, and on extracted wires 74 west inputs missed setup at SS by up to 28.7 ps (run route-24). The buffer count of a west input is therefore settled in the hold ECO. On each west input with less than 15 ps of setup (``WEST_PORT_SETUP_MARGIN``) it takes the hold buffers out one at a time, nearest the register first, and puts a buffer back where hold would fall below 5 ps. It then repairs every other path to 10 ps (``ECO_HOLD_MARGIN``), because routing every net again moved a scan link's hold at FF by 6 ps, and the west paths to 5 ps. A buffer moves a west input by 25 to 30 ps at SS, about its whole window, so each input still under 15 ps then takes up to three changes of drive or threshold on its path, each the one that most raises the smaller of its setup and hold slacks. The put-back buffers' nets are made before incremental global routing starts and get no guides from it, so the stage then routes the whole block globally again before detailed routing. In run route-26 the stage took out 108 buffers, put back 65 and resized 93 cells, and sign-off read setup +12.0 ps and hold +5.8 ps at the west inputs at SS (record route-25-26).
