Romblon-HTC interface
=====================

Romblon-HTC has three interfaces: a pixel input stream on the west edge, a pixel output stream on the east edge, and a byte-wide register ring on the north edge. The pixel streams run on ``core_clk`` and the ring on ``ring_clk``. The two clocks are asynchronous, and each has its own active-low reset port. This note gives what is seen at the ports and in the registers, fully enough to verify the block from it. The arithmetic and the table formats are in the chapter on arithmetic and tables.

The note describes revision 2 of the layout (release 1.2). Revision 1 (releases 1.0 and 1.1) differs in two places only, each stated where it occurs: how table words enter the pipeline during video, and the value of the ID register.

Ports
-----

========================  =====  =====  ==========  ==============================================================
Port                      Dir    Width  Clock       Description
========================  =====  =====  ==========  ==============================================================
``pix_in_data``           in     72     core_clk    Pixel p, channel c (0 R, 1 G, 2 B) at bits 36p+12c+11 to 36p+12c
``pix_in_valid``          in     1      core_clk    Beat valid
``pix_in_sof``            in     1      core_clk    First beat of a frame
``pix_in_eol``            in     1      core_clk    Last beat of a line
``pix_in_ready``          out    1      core_clk    Block accepts a beat; driven by a register
``pix_out_data``          out    72     core_clk    Output beat, same layout as ``pix_in_data``
``pix_out_valid``         out    1      core_clk    Output beat valid
``pix_out_sof``           out    1      core_clk    SOF flag of the output beat
``pix_out_eol``           out    1      core_clk    EOL flag of the output beat
``pix_out_ready``         in     1      core_clk    Downstream accepts the output beat
``ring_in_data``          in     8      ring_clk    Ring byte in
``ring_in_frame``         in     1      ring_clk    High on every byte of a frame
``ring_out_data``         out    8      ring_clk    Ring byte out; driven by a register
``ring_out_frame``        out    1      ring_clk    High on every byte of a forwarded frame; driven by a register
``core_clk``              in     1                  1.0 GHz pixel clock
``core_rst_n``            in     1                  Core reset, active low, asynchronous
``ring_clk``              in     1                  200 MHz ring clock, asynchronous to core_clk
``ring_rst_n``            in     1                  Ring reset, active low, asynchronous
``test_mode``             in     1                  Scan test mode; 0 in functional use
``scan_en``               in     1                  Scan shift enable; 0 in functional use
``scan_in``               in     8      core_clk    Scan chain inputs
``scan_out``              out    8      core_clk    Scan chain outputs
========================  =====  =====  ==========  ==============================================================

Pixel streams
-------------

Both streams use valid and ready. A beat is transferred on a rising edge of ``core_clk`` at which valid and ready are both high. ``pix_out_data``, ``pix_out_sof`` and ``pix_out_eol`` stay stable while ``pix_out_valid`` is high and ``pix_out_ready`` is low, and ``pix_out_valid`` never falls before its beat is taken. The block places no condition on the upstream side: ``pix_in_valid`` may rise and fall at any time, and a beat is only taken when ``pix_in_ready`` is high.

The SOF and EOL flags travel with their beat unchanged. The block does not check the frame structure. Every beat that enters leaves exactly once, in order, with both pixels converted by the parameter set that its frame uses.

* With ``pix_out_ready`` held high, every beat has the same latency of 28 core cycles, counted from the edge that transfers it at the input to the edge that transfers it at the output, and the output carries no bubble that the input did not have. The block then sustains one beat (two pixels) per cycle.
* With ``pix_out_ready`` low, the output holds its beat. The lane moves on until the output holds 4 beats, and then stops. The input keeps taking beats meanwhile, and ``pix_in_ready`` falls once the input buffer is full. No beat is lost or repeated.
* ``pix_in_ready`` is low while the core is in reset, while the ``RUN`` bit is 0, and while the memory test owns the macros.
* ``pix_in_ready`` is also low while a table word waits to enter the pipeline, for 3 cycles a word in gapless video (Tables, below). Revision 1 keeps it high then, and the word waits for a gap in the input.
* ``pix_out_valid`` is low while the core is in reset.

Ring frames
-----------

A frame is a run of bytes with ``ring_in_frame`` high, one byte per ``ring_clk`` cycle. The ring passes through the four instances of the chip in turn. Each node puts a byte of a well-formed frame that is on ``ring_in`` in one ring cycle on ``ring_out`` three cycles later, driven from the second ``ring_clk`` edge after the one that samples it. It changes only the hop count and, in the addressed node, the read data and the closing status byte.

============  ===========  ===============================================================
Byte          Name         Contents
============  ===========  ===============================================================
0             HOP          Hop count. The node that receives 0 is addressed. Each node forwards HOP - 1 (modulo 256).
1             CMD          Command: 0x01 register write, 0x02 register read, 0x03 table burst
2             LEN_LO       Payload length, bits 7 to 0
3             LEN_HI       Payload length, bits 15 to 8
4 to LEN+3    payload      Command-specific, below
LEN+4         STATUS       Sent as 0x00 by the ring master, replaced by the addressed node
============  ===========  ===============================================================

A frame therefore has LEN + 5 bytes.

Payloads:

* Register write (LEN = 5): register address, then four data bytes, least significant first.
* Register read (LEN = 5): register address, then four bytes that the master sends as 0x00. The addressed node replaces them with the register's value, least significant byte first.
* Table burst (LEN = 2 + 8N, N from 1 to 256): the curve (0 decode, 1 log2, 2 exp2, 3 encode), the first table entry, then N slots of 8 bytes. Bytes 0 to 4 of a slot hold the table word, least significant byte first, and bytes 5 to 7 are padding. Bits above the table's width are ignored. The entry address increments after each slot and wraps at the table's size (256 or 64). For a 64-entry table only bits 5 to 0 of the first entry are used. Each word is sent to the core as soon as its five bytes have arrived.

The closing status byte of the addressed node:

=====  =================  ===========================================================================
Bit    Name               Set when
=====  =================  ===========================================================================
0      ACK                The frame addressed this node, and its command and LEN were valid, also in a frame that is too long
1      REFUSED            A register write was refused (see the register table)
2      OVERRUN            A word of this burst was dropped, or its answer had not come back from the core when the status byte passed
3      LOST               The sticky ``LOST`` flag is set
4      TABLE_REFUSED      Words of this burst were refused because the memory test owns the macros
5      ERROR              Unknown command, register address or curve, or a length that does not fit the command
6      LENGTH             The frame is longer than its header says (set by any node that cuts it)
7      reserved           Always 0
=====  =================  ===========================================================================

A node that is not addressed forwards the status byte unchanged, except for bit 6. Every node takes the frame length from LEN, whatever the command. The addressed node keeps bit 6 as received, and executes no register write when it is set.

Malformed and cut frames
~~~~~~~~~~~~~~~~~~~~~~~~

* A frame that ends before its status byte is too short. It is forwarded as far as it goes, and it changes no register. Table words whose five word bytes arrived before the end are kept. In a read frame the addressed node puts the register value into those of bytes 5 to 8 that arrive.
* A frame whose strobe is still high after its status byte is too long. Every node forwards its first LEN + 5 bytes, with bit 6 set in the status byte, and then forwards nothing until ``ring_in_frame`` has been low for a cycle. The addressed node executes no register write of such a frame.
* After its reset ends, a node forwards and decodes nothing until it has seen ``ring_in_frame`` low. A node forwards no byte of a frame after its own reset takes effect, nor any part of a frame that began before its reset ended, so later nodes see at most a too-short frame, and a tail is never taken for a new frame. A frame may start in the cycle in which ``ring_rst_n`` is first sampled high.
* A register write takes effect only at the end of a whole frame of the right length. A frame that a reset cuts short writes nothing.
* A burst word whose fifth byte arrived before ``ring_rst_n`` was first sampled low is kept. A word completed in the next two ring cycles may be kept or dropped.

Registers
---------

Registers are 32 bits wide and live in the ring domain. Unused bits read as 0 and are ignored on write. A read of a write-only register returns 0, and a write to a read-only register is ignored without an error. An unknown register address or curve sets ERROR together with ACK, and nothing is written.

=======  ============  ======  ==================================================================================
Address  Name          Access  Contents
=======  ============  ======  ==================================================================================
0x00     ID            R       0x5248_02MM, where MM is the mantissa width of the build in binary (0x5248_020E at width 14), 0x5248_01MM in revision 1
0x01     CONTROL       RW      [0] RUN: the pixel input accepts beats. Reset value 0
0x02     EXPONENT      RW      [15:0] shadow frame exponent
0x03     RESCALE       RW      [23:0] shadow peak-rescale factor
0x04     OPTIONS       RW      [0] OOTF off, [1] narrow-range output
0x05     COMMIT        W       Any write starts a commit of the three shadow registers
0x06     STATUS        R       [0] COMMIT_PENDING, [1] OVERRUN, [2] LOST, [3] TABLE_REFUSED, [4] BIST_BUSY, [5] BIST_DONE, [6] BIST_REFUSED, [7] BIST_PENDING
0x07     CLEAR         W       Writing 1 clears the sticky flag of the same bit in STATUS: [1], [2], [3] and [6]
0x08     BIST          W       [0] START: request a memory test
0x09     BIST_FAIL     R       [15:0] one fail flag per macro, valid while BIST_DONE is 1, else 0
=======  ============  ======  ==================================================================================

The formats of EXPONENT, RESCALE and OPTIONS are in the chapter on arithmetic and tables. The shadow registers have no reset.

* ``COMMIT_PENDING`` is 1 from a write to COMMIT until the core's acknowledge has been seen to fall, or until a ring reset. A write to EXPONENT, RESCALE, OPTIONS or COMMIT while it is 1 is refused: the register keeps its value and the status byte has REFUSED set.
* ``OVERRUN`` is set when a burst word is dropped. ``LOST`` is set while the core is in reset and by a ring reset, because table words in the core may have been discarded. ``TABLE_REFUSED`` is set when a burst word is refused during a memory test. ``BIST_REFUSED`` is set when a start request is refused. These four flags stay set until cleared through CLEAR.
* ``BIST_PENDING`` is 1 from a write to BIST with START set until the core's acknowledge has been seen to fall, or until a ring reset. Both flags read 0 at the first read after a ring reset. A start written while it is 1 is refused (REFUSED) and makes no second request. BIST_DONE and BIST_FAIL read 0 while it is 1.

Frame parameters and commits
----------------------------

The ring master writes EXPONENT, RESCALE and OPTIONS and then writes COMMIT. The core copies the three shadow registers into its pending bank and arms it. The next beat with SOF that leaves the input buffer while the bank is armed is tagged, and the bank is disarmed. Each unit that uses a parameter loads it from the pending bank when the tagged beat reaches it, so every beat from that SOF on uses the new set, and every beat before it the old set.

* A second commit before any SOF has been tagged replaces the pending bank. At bring-up, with ``RUN`` low, any number of commits may be made, and the first frame uses the last one.
* A commit that arrives while a tagged beat is still between the input and the last unit that loads a parameter waits until that beat has passed, and then copies. COMMIT_PENDING stays 1 meanwhile.
* A commit that is copied in the same cycle in which an SOF beat leaves the input buffer does not tag that beat. It tags the next SOF.
* A core reset arms the bank. The first SOF after a core reset is therefore tagged and loads every unit from the pending bank, which keeps its contents through the reset.

Tables
------

The ring master loads a table with burst frames. Each burst word crosses to the core by a four-phase handshake, one word at a time. Slots of 8 bytes give the handshake time to finish before the next word arrives. The core puts each word into a queue of 4 slots and acknowledges it at once. Each queued word becomes a token that takes the place of one beat at the input. A beat waiting at the input head always goes first, and the oldest token enters at the first cycle in which no beat is waiting there. While a token waits, ``pix_in_ready`` is low, so the head empties within a few cycles even when the input is gapless. When the token reaches the read stage of its table, every copy of that curve is written in the same cycle (six decode or encode macros, two log2 or exp2 macros).

* Beats that left the input buffer before the token use the old entry. Beats after it use the new entry.
* A slot is busy from the word's arrival until its token reaches its table's write rank: the decode tables are written as the token enters the pipeline, the log2, exp2 and encode tables 8, 14 and 22 pipeline advances later. A word that arrives while all 4 slots are busy is dropped, and ``OVERRUN`` is set.
* A word that arrives while the previous word is still crossing is dropped, and ``OVERRUN`` is set. With correct slots this happens only while the core is in reset.
* During a memory test, burst words are refused and ``TABLE_REFUSED`` is set.
* A full load of the four curves (640 words) takes about 5,200 ring cycles.

The memory test overwrites every table, so the tables must be loaded again after it.

Table words during video
~~~~~~~~~~~~~~~~~~~~~~~~

With the input gapless and ``pix_out_ready`` high, each word costs the input exactly 3 cycles:

#. The word is stored in the queue at an edge, and its token waits from then on.
#. ``pix_in_ready`` falls at the next edge. The beat taken at that edge is the last one ahead of the token.
#. That beat leaves the head at the following edge, and the token enters at the edge after it.
#. ``pix_in_ready`` rises at the edge after the token entered.

The token takes one pipeline slot, so the output shows the same 3-cycle gap. Every beat keeps its latency of 28 cycles, and the order of beats and tokens is the order in which they reached the head. Between words, and with no burst, the input takes a beat every cycle (2,000 pixels per 1,000 cycles), exactly as in revision 1. The memory test starts under the same conditions as in revision 1, so a start while a token waits is refused, because the table queue is not empty.

The fastest burst brings one word every 8 ring cycles. In core cycles that slot is W = 8 x T_ring / T_core, where T_ring and T_core are the two clock periods, so every figure that follows changes with the core clock. During the fastest burst the input takes W - 3 beats in every W cycles. At 1.0 GHz that is 37 in 40, 1,850 pixels per 1,000 cycles, and the chip's 1.19 Gpixel/s needs 1,190, so the upstream loses nothing. At 1.2 GHz it is 45 in 48, 1,875 pixels per 1,000 cycles, while an 8K60 line brings 1,980 per 1,000 cycles, so during a line with a burst the upstream falls behind and catches up in blanking.

With the output running, a token reaches the encode rank 25 cycles after its word arrived, inside the slot at either clock. Words are dropped only while the output is stalled. The lane then stops once the output holds 4 beats, within a few cycles in gapless video, and from then on no token enters and no slot is released, and each word that arrives takes a slot. When the output runs again, the beats waiting in the input buffer (at most 2) leave first and the queued tokens then enter back to back, one at each advance, so the last of them reaches its write rank well within 2W cycles of running output at either clock. From then on at most one slot is busy. A stop that begins 2W cycles or more after the previous stop ended therefore drops the fifth word that arrives during it, or the fourth if a token was still short of its write rank when the pipeline stopped. In that second case the first word comes at least W - 25 cycles into the stop, so, for a stop that begins 2W cycles or more after the previous stop ended:

* a stop of up to 4W - 25 cycles never drops a word;
* a stop of 5W cycles or more always drops at least one word, because five words arrive within it whatever their phase;
* between the two, the outcome depends on the phase of the words and on the curve, by the rule of the slots above.

A stop that begins sooner can find slots still busy from the earlier one, and drop sooner. A stop of 5W cycles or more drops at least one word however soon it begins.

In revision 1 ``pix_in_ready`` stays high while a token waits, so during gapless video the tokens wait for a gap in the input. The slots fill after about 4W cycles of a gapless line (4 words) and the later words of the burst are dropped with ``OVERRUN``, so in revision 1 the ring master must send bursts during blanking.

The figures at the two core clocks of the block are given below. At 0.833 ns W is 48.02, and each figure is rounded to the safe side. The run ``test=tables`` measures the burst rate and forces both outcomes of a stall, with stalls of 2.5 W and 5 W cycles.

======================================================  ==============  ==========================  ==========================
Figure, in core cycles                                  Rule            1.0 GHz (T_core 1.0 ns)     1.2 GHz (T_core 0.833 ns)
======================================================  ==============  ==========================  ==========================
Word slot at the fastest burst                          W               40                          48
Beats taken per slot during the fastest burst           W - 3           37 (1,850 pixels per 1,000  45 (1,875 pixels per 1,000
                                                                        cycles)                     cycles)
Run of the output that clears the slots                 2W              80                          97
Longest stop after such a run that never drops a word   4W - 25         135                         167
Shortest stop that always drops a word                  5W, rounded up  200                         241
Revision 1: gapless line that fills the slots           4W              160                         192
======================================================  ==============  ==========================  ==========================

Memory test over the ring
-------------------------

The memory test runs March C- on all 16 macros at once, one operation per core cycle. One address sequencer steps the 256-word macros and one the 64-word macros, and both start together. The elements are, in this order:

#. up, w0
#. up, r0 w1
#. up, r1 w0
#. down, r0 w1
#. down, r1 w0
#. up, r0

Each element takes one or two operations a word, 10 in all, so the 256-word sequencer sets the length at 2,560 operations. The 64-word macros finish after 640. Each macro has its own comparator and fail flag, so a fault is reported on its own macro alone. The test leaves every table word at 0, and the tables must be loaded again after it.

Starting conditions
~~~~~~~~~~~~~~~~~~~

A write of 1 to ``BIST.START`` requests a test. The core accepts it only when no test is running, ``RUN`` is 0 as the core sees it, and the input buffer, the lane and the table queue are empty. An accepted start clears ``BIST_DONE`` and the fail flags and sets ``BIST_BUSY``. While the test runs, the core treats ``RUN`` as 0 and refuses table words, and every macro clock runs whatever the state of ``pix_out_ready``.

Beats waiting at the output do not block a start. They stay there during the test and leave after it. The output holds at most 4 beats (the port register and 3 buffer entries), so with ``pix_out_ready`` low a start is accepted only if at most 4 beats are in flight, that is taken at the input and not yet at the output. With more, the rest stay in the lane and the start is refused.

Frames
~~~~~~

The frames below address the first node of the ring (HOP 0). For instance k of the chip, byte 0 is k, and the frame returns with byte 0 decremented once by every node that it passed. The master sends the closing status byte as 0x00. The addressed node returns 0x01 (ACK), with bit 3 (LOST) added while that sticky flag is set.

====  ===========================  =============================  ==========================================================
Step  Frame                        Bytes sent (hex)               Reply
====  ===========================  =============================  ==========================================================
1     Write CONTROL, RUN 0         00 01 05 00 01 00 00 00 00 00  Closing status 0x01
2     Write CLEAR, sticky flags    00 01 05 00 07 4E 00 00 00 00  Closing status 0x01
3     Write BIST, START 1          00 01 05 00 08 01 00 00 00 00  Closing status 0x01, or 0x03 while a start is still pending
4     Read STATUS                  00 02 05 00 06 00 00 00 00 00  STATUS in bytes 5 to 8, least significant byte first
5     Read BIST_FAIL               00 02 05 00 09 00 00 00 00 00  Fail flags 7 to 0 in byte 5 and 15 to 8 in byte 6
6     Write CONTROL, RUN 1         00 01 05 00 01 01 00 00 00 00  Closing status 0x01
====  ===========================  =============================  ==========================================================

A test is run as follows:

#. Send frame 1, stop the upstream, and let the downstream take all but at most 4 of the beats in flight.
#. Send frame 2, so that a later ``BIST_REFUSED`` belongs to this start.
#. Send frame 3.
#. Send frame 4 until bits 7 to 4 of STATUS read 0010, that is ``BIST_DONE`` alone (the table below).
#. Send frame 5. A 1 marks a macro that failed. The results hold only if frame 5 closes with ``LOST`` clear, because a core reset clears them. With ``LOST`` set, run the test again from step 1.
#. Load the tables again, commit the frame parameters if they change, and send frame 6.

=====================================  =================================================================================
STATUS bits 7 to 4                     Meaning
=====================================  =================================================================================
1, any, 0, any                         The start is still crossing to the core. Poll again.
0, 0, 0, 1                             The test is running. Poll again.
0, 0, 1, 0                             The test has ended and ``BIST_FAIL`` holds its results.
0, 1, any, any                         The start was refused. ``BIST_DONE`` and ``BIST_FAIL`` still belong to the last test that ran.
0, 0, 0, 0                             No test has run, or a core reset came during or after it (``LOST`` is then set).
=====================================  =================================================================================

The bits are ``BIST_PENDING``, ``BIST_REFUSED``, ``BIST_DONE`` and ``BIST_BUSY``. No read gives a code outside this table. ``BIST_BUSY`` is held in the ring from the cycle that first sees the test running until ``BIST_DONE`` or the core reset is seen there, and reads 0 in the cycle that first sees ``BIST_DONE``, and ``LOST`` reads 1 from the ring cycle in which the core reset is first seen, so the end of a test and a core reset after it read only as listed.

==========  ====================  ===============  ==========  ====================  ===============
Fail bit    Macro                 Size             Fail bit    Macro                 Size
==========  ====================  ===============  ==========  ====================  ===============
0           lane 0 decode R       256 x 34         8           lane 1 decode R       256 x 34
1           lane 0 decode G       256 x 34         9           lane 1 decode G       256 x 34
2           lane 0 decode B       256 x 34         10          lane 1 decode B       256 x 34
3           lane 0 log2           64 x 28          11          lane 1 log2           64 x 28
4           lane 0 exp2           64 x 28          12          lane 1 exp2           64 x 28
5           lane 0 encode R       256 x 32         13          lane 1 encode R       256 x 32
6           lane 0 encode G       256 x 32         14          lane 1 encode G       256 x 32
7           lane 0 encode B       256 x 32         15          lane 1 encode B       256 x 32
==========  ====================  ===============  ==========  ====================  ===============

Lane 0 converts pixel 0 and lane 1 pixel 1 of each beat.

Duration
~~~~~~~~

We measured the test in the bench run ``test=access,seed=8`` on the RTL at both core clocks. Ring cycles are counted from the ring edge that takes in the closing status byte of frame 3.

* ``BIST_BUSY`` read 1 in the first poll, whose register address byte arrived 11 ring cycles after that edge.
* With ``RUN`` written 1 during the test, ``pix_in_ready`` rose 2,576 core cycles after that edge at 1.0 GHz (515.2 ring cycles) and 2,578 at 1.2 GHz (429.5 ring cycles), as the test released the macros. 2,560 of these cycles are operations. The rest cover the register write after its frame, which takes ring time, the synchronizer of the request and the compare pipeline.
* With a poll every 16 ring cycles, ``BIST_DONE`` was first read at 523 ring cycles at 1.0 GHz (the poll at 507 still read ``BIST_BUSY``) and at 443 ring cycles at 1.2 GHz (not yet at 427).
* From the first byte of frame 3 to the last byte of frame 5 coming back took 556 ring cycles (2,780 core cycles) at 1.0 GHz and 476 ring cycles (2,857 core cycles) at 1.2 GHz.

The limit is 4,000 core cycles, 800 ring cycles at 1.0 GHz and 666 at 1.2 GHz. The polls of the run ``test=faults`` gave the same figures.

The run ``test=mbist`` counts core cycles from the edge that takes in the status byte of the start frame to the poll that first reads ``BIST_DONE``: 2,620 at 1.0 GHz and 2,666 at 1.2 GHz. The test itself takes 2,562 core cycles at either clock, the 2,560 operations and the compare pipeline. The start's crossing, the done flag's synchronizer and the wait for the next poll take ring time, 58 ns at 1.0 GHz and 86 ns at 1.2 GHz. Most of the difference is the wait for the poll, because the done flag reaches the ring at another phase of the poll.

Refusals and retries
~~~~~~~~~~~~~~~~~~~~

======================================  ====================================================================================================  =====================================================
Case                                    What the ring master sees                                                                             Retry
======================================  ====================================================================================================  =====================================================
Start during pixel traffic (``RUN`` 1)  Frame 3 closes with 0x01, then STATUS reads ``BIST_REFUSED`` (bits 7 to 4 read 0, 1, any, any)           Frames 1 and 2, wait for the lane to drain, frame 3
Start with more than 4 beats in flight  As above                                                                                              Let the downstream take beats, frame 2, frame 3
Start while table words are queued      As above                                                                                              Frame 2, then frame 3 after the last burst has closed
Second start while one is pending       Frame 3 closes with 0x03 and makes no second request                                                  Poll until ``BIST_PENDING`` is 0
Table burst during the test             The burst closes with 0x11 (``TABLE_REFUSED``) and its words are dropped                              None, the tables are loaded after the test
``RUN`` written 1 during the test       The write is taken, and the input opens when the test ends                                            None
Core reset during the test              The test ends, and STATUS reads ``LOST`` with ``BIST_BUSY``, ``BIST_DONE`` and ``BIST_PENDING`` at 0  After the reset, frames 2 and 3
Ring reset during the test              The test runs on, ``RUN`` is 0 and ``LOST`` is set, and the results are read as usual at the end      Frame 2
======================================  ====================================================================================================  =====================================================

A refused start changes nothing else. ``BIST_REFUSED`` stays set until frame 2 clears it, so it is cleared before every retry. The run ``test=access,seed=8`` goes through every case of this table except a start with table words queued and a second start while one is pending. These two follow from the register rules and were not run.

Coverage
~~~~~~~~

The backgrounds are solid: each operation writes or expects the same value in every bit of a word. Faults between two bits of one word are therefore not excited. A second background (alternating bits, for example) would need its own pass of the six elements, another 10 operations a word, that is 10 x 256 = 2,560 core cycles on the 256-word macros. The test would then take 2 x 2,560 + 16 = 5,136 core cycles, over the 4,000 allowed. The budget leaves 4,000 - 2,576 = 1,424 cycles, enough for a second pass of at most 5 operations a word (1,280 cycles).

The run ``test=faults`` plants one fault in each of 11 macros of the behavioural model and reads every flag: a bit stuck at 1, a bit that cannot rise, a bit that cannot fall, an address that reaches no word (it reads 0), two addresses on one word, and inversion and idempotent couplings between neighbouring words with the aggressor above and below the victim. Every faulted macro fails and the other 5 pass. One coupling is seen only by the last read of the final element.

Resets
------

Each reset port passes a two-stage synchronizer of its own clock and then acts as a synchronous reset. Only control state is reset. Data registers, the shadow registers and the pending bank keep their contents.

===============  ==========================  ===============================================================================
Reset            Minimum length              What it does
===============  ==========================  ===============================================================================
``core_rst_n``   16 core cycles              Discards every beat in flight and in the stream buffers, the table queue and tokens, and a running memory test, and clears BIST_DONE. ``pix_in_ready`` and ``pix_out_valid`` are low. Every clock gate is enabled and every macro's chip enable and write is blocked. The pending bank is kept and armed. The ring sees the reset and sets ``LOST``.
``ring_rst_n``   4 ring cycles               Resets the node's frame state, CONTROL (so ``RUN`` falls and the input stops), the request levels and the sticky flags, and sets ``LOST``. ``ring_out_frame`` is low. Frames are dropped until the reset has ended and ``ring_in_frame`` has been low.
===============  ==========================  ===============================================================================

The core reset's 16 core cycles are 3.2 ring cycles at 1.0 GHz and 2.7 at 1.2 GHz, and the ring reset's 4 ring cycles are 20 and 24 core cycles. Either length holds at both clocks, because the ring's synchronizer needs the core's reset level for one whole ring cycle and the core sees the ring's request levels fall within 3 core cycles.

Let s be the first ``core_clk`` edge that samples ``core_rst_n`` low and r the first that samples it high again. ``pix_in_ready`` and ``pix_out_valid`` are registered low at edge s+2, so s+2 is the last edge at which either port transfers a beat. The reset acts on the logic behind the ports at edges s+3 to r+2. An input beat taken at s+2 is therefore discarded with every beat in flight, and an output beat sent at s+2 is a real beat and leaves once. ``pix_in_ready`` rises at edge r+3 at the earliest, so the first input transfer after the reset is at edge r+4 at the earliest. ``ring_out_frame`` is low from the second ring cycle after ``ring_rst_n`` is sampled low, and ``ring_out_data`` has no meaning while ``ring_out_frame`` is low.

A reset of one domain leaves the other domain running. A handshake that a reset interrupts recovers by itself: the core repeats a commit copy that it had made and not yet seen completed, and the ring side drops its request when it is reset. The core acts on no table word or memory test start while it is in reset, and an answer that it gave before the reset stays until the ring has taken it, because the acknowledge falls only with the request. A word dropped before a core reset is therefore still reported as OVERRUN, and a refused start as ``BIST_REFUSED``. The first transfer after a reset ends may be made in the first cycle in which ``pix_in_ready`` is high, or in the first cycle of a ring frame.

Where requests meet
-------------------

=============================================  =============================================================================
Requests                                       Outcome
=============================================  =============================================================================
Table write and pixel reads of that table      Ordered by the token's position in the pipeline: earlier beats read the old entry, later beats the new entry
Two words for one table entry                  Written in the order they arrived; the later word stays
Commit and an SOF leaving the input buffer     The copy must be before the SOF's cycle to tag it; in the same cycle the next SOF is tagged
Second commit before a tagged SOF              Replaces the pending bank
Commit while a tagged beat is in flight        Waits until the beat has passed the last parameter unit
Shadow write during a commit                   Refused (REFUSED), the shadow keeps its value
Burst that overruns the table queue            Words that find the queue full are dropped (OVERRUN)
Burst during gapless video                     Each token takes the input for 3 cycles; no word is dropped unless the output stalls (revision 1: tokens wait for a gap, and words are dropped)
Memory test start during traffic               Refused (BIST_REFUSED)
Burst or RUN during a memory test              Words refused (TABLE_REFUSED); RUN is treated as 0 until the test ends
Ring frame cut by a ring reset                 No register written, whole burst words kept (Malformed and cut frames), no status byte; the master repeats
Core reset during a burst                      Words in the core discarded, LOST set; the master repeats the load
Core reset during a commit                     The pending bank keeps the last copy and is armed
Ring reset during a commit                     The commit may or may not be made; ``COMMIT_PENDING`` reads 0 after the reset, and the master writes COMMIT again
Reads and writes of one register in a frame    Impossible: one register access per frame
=============================================  =============================================================================
