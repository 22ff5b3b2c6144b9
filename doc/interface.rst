Romblon-HTC interface
=====================

Romblon-HTC has three interfaces: a pixel input stream on the west edge, a pixel output stream on the east edge, and a byte-wide register ring on the north edge. The pixel streams run on ``core_clk`` and the ring on ``ring_clk``. The two clocks are asynchronous, and each has its own active-low reset port. This note gives what is seen at the ports and in the registers, fully enough to verify the block from it. The arithmetic and the table formats are in the chapter on arithmetic and tables.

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
* With ``pix_out_ready`` low, the output holds its beat. The pipeline stops within a few cycles, and ``pix_in_ready`` falls once the input buffer is full. No beat is lost or repeated.
* ``pix_in_ready`` is low while the core is in reset, while the ``RUN`` bit is 0, and while the memory test owns the macros.
* ``pix_out_valid`` is low while the core is in reset.

Ring frames
-----------

A frame is a run of bytes with ``ring_in_frame`` high, one byte per ``ring_clk`` cycle. The ring passes through the four instances of the chip in turn. Each node forwards every byte of a well-formed frame to ``ring_out`` exactly 3 ring cycles after it arrived, changing only the hop count and, in the addressed node, the read data and the closing status byte.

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
0      ACK                The frame addressed this node, and its command and length were valid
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

* A frame that ends before its status byte is too short. It is forwarded as far as it goes, and it changes no register. Table words whose five word bytes arrived before the end are kept.
* A frame whose strobe is still high after its status byte is too long. Every node forwards its first LEN + 5 bytes, with bit 6 set in the status byte, and then forwards nothing until ``ring_in_frame`` has been low for a cycle. The addressed node executes no register write of such a frame.
* After its reset ends, a node forwards and decodes nothing until it has seen ``ring_in_frame`` low. A node forwards no byte of a frame after its own reset takes effect, nor any part of a frame that began before its reset ended, so later nodes see at most a too-short frame, and a tail is never taken for a new frame. A frame may start in the cycle in which ``ring_rst_n`` is first sampled high.
* A register write takes effect only at the end of a whole frame of the right length. A frame that a reset cuts short writes nothing.

Registers
---------

Registers are 32 bits wide and live in the ring domain. Unused bits read as 0 and are ignored on write. A read of a write-only register returns 0, and a write to a read-only register is ignored without an error. An unknown register address or curve sets ERROR together with ACK, and nothing is written.

=======  ============  ======  ==================================================================================
Address  Name          Access  Contents
=======  ============  ======  ==================================================================================
0x00     ID            R       0x5248_01MM, where MM is the mantissa width of the build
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

* ``COMMIT_PENDING`` is 1 from a write to COMMIT until the core's acknowledge has been seen to fall. A write to EXPONENT, RESCALE, OPTIONS or COMMIT while it is 1 is refused: the register keeps its value and the status byte has REFUSED set.
* ``OVERRUN`` is set when a burst word is dropped. ``LOST`` is set while the core is in reset and by a ring reset, because table words in the core may have been discarded. ``TABLE_REFUSED`` is set when a burst word is refused during a memory test. ``BIST_REFUSED`` is set when a start request is refused. These four flags stay set until cleared through CLEAR.
* ``BIST_PENDING`` is 1 from a write to BIST with START set until the core's acknowledge has been seen to fall. A start written while it is 1 is refused (REFUSED) and makes no second request. BIST_DONE and BIST_FAIL read 0 while it is 1.

Frame parameters and commits
----------------------------

The ring master writes EXPONENT, RESCALE and OPTIONS and then writes COMMIT. The core copies the three shadow registers into its pending bank and arms it. The next beat with SOF that leaves the input buffer while the bank is armed is tagged, and the bank is disarmed. Each unit that uses a parameter loads it from the pending bank when the tagged beat reaches it, so every beat from that SOF on uses the new set, and every beat before it the old set.

* A second commit before any SOF has been tagged replaces the pending bank. At bring-up, with ``RUN`` low, any number of commits may be made, and the first frame uses the last one.
* A commit that arrives while a tagged beat is still between the input and the last unit that loads a parameter waits until that beat has passed, and then copies. COMMIT_PENDING stays 1 meanwhile.
* A commit that is copied in the same cycle in which an SOF beat leaves the input buffer does not tag that beat. It tags the next SOF.
* A core reset arms the bank. The first SOF after a core reset is therefore tagged and loads every unit from the pending bank, which keeps its contents through the reset.

Tables
------

The ring master loads a table with burst frames. Each burst word crosses to the core by a four-phase handshake, one word at a time. Slots of 8 bytes give the handshake time to finish before the next word arrives. The core puts each word into a queue of 4 entries and acknowledges it at once. Each queued word becomes a token that takes the place of one beat at the input, and it is only let in at a cycle in which no beat is waiting at the input. When the token reaches the read stage of its table, every copy of that curve is written in the same cycle (six decode or encode macros, two log2 or exp2 macros).

* Beats that left the input buffer before the token use the old entry. Beats after it use the new entry.
* A word that finds the queue full is dropped, and ``OVERRUN`` is set. This happens when the output is stalled for more than about 150 core cycles during a burst, and it can happen when a burst is sent during gapless video, because tokens then find no free slot.
* A word that arrives while the previous word is still crossing is dropped, and ``OVERRUN`` is set. With correct slots this happens only while the core is in reset.
* During a memory test, burst words are refused and ``TABLE_REFUSED`` is set.
* A full load of the four curves (640 words) takes about 5,200 ring cycles.

The memory test overwrites every table, so the tables must be loaded again after it.

Memory test over the ring
-------------------------

The memory test runs March C- on all 16 macros at once. It is started by a write of 1 to ``BIST.START`` and is accepted only when no test is running, ``RUN`` is 0 (as the core sees it), and the input buffer, the lane and the table queue are empty. Beats waiting in the output buffer do not block a start, and they leave after the test. A start at any other time is refused: ``BIST_REFUSED`` is set and nothing else changes. A table word that reaches the core at the edge at which a test starts is refused. An accepted start clears ``BIST_DONE`` and the fail flags, sets ``BIST_BUSY``, and runs whatever the state of ``pix_out_ready``.

While the test runs, the core treats ``RUN`` as 0 and refuses table writes. At its end ``BIST_BUSY`` falls, ``BIST_DONE`` rises and ``BIST_FAIL`` holds one flag per macro. The test takes under 4,000 core cycles from the start request reaching the core.

=========  ================  =========  ================
Fail bit   Macro             Fail bit   Macro
=========  ================  =========  ================
0          lane 0 decode R   8          lane 1 decode R
1          lane 0 decode G   9          lane 1 decode G
2          lane 0 decode B   10         lane 1 decode B
3          lane 0 log2       11         lane 1 log2
4          lane 0 exp2       12         lane 1 exp2
5          lane 0 encode R   13         lane 1 encode R
6          lane 0 encode G   14         lane 1 encode G
7          lane 0 encode B   15         lane 1 encode B
=========  ================  =========  ================

A typical test: write CONTROL with RUN 0, wait for the output to drain, write BIST with START 1, poll STATUS until BIST_DONE is 1, read BIST_FAIL, check BIST_REFUSED, and load the tables again.

Resets
------

Each reset port passes a two-stage synchronizer of its own clock and then acts as a synchronous reset. Only control state is reset. Data registers, the shadow registers and the pending bank keep their contents.

===============  ==========================  ===============================================================================
Reset            Minimum length              What it does
===============  ==========================  ===============================================================================
``core_rst_n``   16 core cycles (3.2 ring)   Discards every beat in flight and in the stream buffers, the table queue and tokens, and a running memory test. ``pix_in_ready`` and ``pix_out_valid`` are low. Every clock gate is enabled and every macro's chip enable and write is blocked. The pending bank is kept and armed. The ring sees the reset and sets ``LOST``.
``ring_rst_n``   4 ring cycles (20 core)     Resets the node's frame state, CONTROL (so ``RUN`` falls and the input stops), the request levels and the sticky flags, and sets ``LOST``. ``ring_out_frame`` is low. Frames are dropped until the reset has ended and ``ring_in_frame`` has been low.
===============  ==========================  ===============================================================================

The internal reset rises at the second ``core_clk`` edge that samples ``core_rst_n`` low, so ``pix_in_ready`` and ``pix_out_valid`` fall at the third edge and may still be high in the first cycle of the internal reset. After release, ``pix_in_ready`` rises at the third edge at the earliest. ``ring_out_frame`` is low from the second ring cycle after ``ring_rst_n`` is sampled low, and ``ring_out_data`` has no meaning while ``ring_out_frame`` is low.

A reset of one domain leaves the other domain running. A handshake that a reset interrupts recovers by itself: the core repeats a copy that it had made and not yet seen completed, and the ring side drops its request when it is reset. The first transfer after a reset ends may be made in the first cycle in which ``pix_in_ready`` is high, or in the first cycle of a ring frame.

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
Burst during gapless video                     Tokens wait for free slots, and words may be dropped (OVERRUN)
Memory test start during traffic               Refused (BIST_REFUSED)
Burst or RUN during a memory test              Words refused (TABLE_REFUSED); RUN is treated as 0 until the test ends
Ring frame cut by a ring reset                 No register written, whole burst words kept, no status byte; the master repeats
Core reset during a burst                      Words in the core discarded, LOST set; the master repeats the load
Core reset during a commit                     The pending bank keeps the last copy and is armed
Reads and writes of one register in a frame    Impossible: one register access per frame
=============================================  =============================================================================
