Romblon-HTC design review
=========================

The plan was reviewed against the requirements before design work began, by working concrete cases through it. A second reading of the plan added the cases R-1 to R-5. Each finding below has its failing case, its severity, the fix or the reason for none, and the bench run or report that covers it. Bench runs are named by their plusargs.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Burst words every 4 or 5 ring cycles outrun a handshake of 6 to 7 ring cycles, and about a third of an encode burst is lost silently
     - Serious
     - 8-byte slots, a 4-word queue acknowledged at once, dropped words reported by the sticky OVERRUN flag and the closing status byte
     - ``test=tables``: all four curves by back-to-back bursts, every entry checked through the outputs, and a mid-burst stall that reports OVERRUN
   * - DR-2
     - A commit between the exponent unit and the encoder splits one frame between two parameter sets (code 2679 where 2379 or 2605 is right)
     - Serious
     - Commit arms the pending bank, the next SOF is tagged, units load only on the tagged beat, and no copy while a tagged beat is in flight
     - ``test=commits``: a commit at every cycle offset around an SOF and one held by a stall, every frame matching exactly one set
   * - DR-3
     - With ``RUN`` low no SOF enters, so a commit that waits for the swap never closes and later shadow writes are refused
     - Minor
     - Acknowledge once copied; a second commit before a tagged SOF replaces the pending bank
     - ``test=commits``: two commits with RUN low, the first frame uses the second set
   * - DR-4
     - A core reset during a stall reaches no gated register, so stale beats and a stale table token leave after the reset
     - Serious
     - Every gate enable forced on and every SRAM enable blocked during core reset; minimum reset length covers the clearing
     - ``test=resets``: core reset in a stall with a full pipeline and a token inside; no stale beat leaves, the table is unchanged, and the four-state check passes
   * - DR-5
     - MBIST macro clocks stop when ``pix_out_ready`` is held low, so the comparators report false fails
     - Serious
     - Gate enable is ``advance`` ORed with BIST active and the core reset
     - ``test=mbist``: pass on all 16 macros within 4,000 cycles with pix_out_ready low
   * - DR-6
     - A node leaving ring reset in mid-frame forwards the tail, and the next node parses a payload byte as a header
     - Serious
     - After reset and after a frame of the wrong length, forward and decode nothing until the strobe has been low; writes only at the end of a whole frame
     - ``test=ring_reset``: reset released at several byte offsets, frames too short and too long
   * - DR-7
     - ``pix_out_sof`` and ``pix_out_eol`` unknown after reset
     - Minor
     - Flags reset with the valid bits
     - Four-state reset simulation (``make xcheck``)
   * - DR-8
     - ``pix_out_ready`` seen only through a register, so a beat is taken twice or lost
     - Minor
     - Ready drives the output register's load and the buffer's read pointer in the same cycle; a registered copy feeds ``advance``
     - ``test=backpressure``: random ready, ready toggling every cycle, long stalls, scoreboard
   * - DR-9
     - The locked cell ceiling of 96,000 is twice the 48,000 estimate
     - Minor
     - None: the ceiling allows for synthesis settings; the project's own count sets ``MANTISSA_WIDTH`` to come nearest 48,000
     - Cell counts at the first synthesis (run records)
   * - DR-10
     - SRAM read data leaves about 620 ps for arithmetic in its cycle
     - Condition
     - Every macro's read data is registered after the bypass mux
     - Placed timing of every SRAM read and address path at SS in ``func`` and ``mbist`` (run records)

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-1
     - A core reset while a tagged beat is between the exponent unit and the encoder leaves later frames with the new exponent and the old rescale factor
     - Serious
     - The armed flag resets to 1, so the first SOF after any core reset is tagged and reloads every unit from the pending bank
     - ``test=resets``: core reset swept from 10 to 24 cycles after the tagged SOF entered, every later frame matching the new set alone
   * - R-2
     - A core reset discards acknowledged table words while the burst status reports success
     - Serious
     - The ring sets a sticky LOST flag while the core is in reset; it is reported in every closing status byte and in STATUS
     - ``test=resets``: core reset during a burst, LOST in the status byte and register
   * - R-3
     - Scan capture between the former clock domains is timed in no mode, so hold failures in capture sign off clean
     - Serious
     - In ``shift`` only ``test_mode`` is fixed, ``scan_en`` stays free, so shift and capture are both timed; crossing exceptions only in ``func`` and ``mbist``
     - Sign-off timing in ``shift`` (run records)
   * - R-4
     - Pixels or table writes that arrive during a memory test read March data or are lost with a clean status
     - Serious
     - From an accepted start until the macros are released, RUN is taken as 0 and table words are refused (TABLE_REFUSED); a start needs an empty table queue
     - ``test=mbist``: a burst and RUN during the test, TABLE_REFUSED reported, no beat accepted until the test ends; a start with beats held in the output buffer is accepted and they leave after it
   * - R-5
     - A token that takes the slot of a waiting beat delays that beat, so the latency is no longer fixed
     - Minor
     - A token enters only in a slot in which no beat is waiting; a burst during gapless video can overrun the queue and reports it
     - ``test=tables``: a burst during gapless video, latency checked on every beat
