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
     - ``test=mbist``: pass on all 16 macros within 4,000 cycles with pix_out_ready low. A probe of the RTL (I-3) showed that ``advance`` stays high through a test anyway, because a start needs an empty lane and at most 4 beats at the output, so this run does not exercise the BIST term of the enable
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

Implementation review
---------------------

A reading of the route-11 records, the constraints and the flow scripts added the cases I-1 to I-5. Each was run or tested as the last column says.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - I-1
     - OpenSTA stops the clock at a clock gate whose enable or test enable is held at 1. The ``mbist`` mode held every lane gate enable at 1 through the BIST select, and ``shift`` holds every test enable at 1 through ``test_mode``, so the lanes could be untimed in those modes at sign-off
     - Serious
     - None needed: the sign-off timer times the gated registers. Its own logs of route-11 count the same 6,646 clocked registers in every mode (6,338 on core_clk and 308 on ring_clk in ``func`` and ``mbist``, all 6,646 on core_clk in ``shift``) and 14,292, 14,104 and 20,697 timed setup endpoints in ``func``, ``mbist`` and ``shift``. The flow's own repair still frees the BIST select and ``test_mode``, since OpenSTA would leave the gated registers out of repair
     - Sign-off timing logs of route-11: in ``mbist`` at SS, ``u_mbist/large_address[5]`` to ``u_lane1/u_encode_b/u_ram/u_macro/addr_in[5]`` with +359 ps; in ``shift`` at FF, hold of ``u_lane1/u_apply_b/sum_21[19]/SI`` from ``u_lane1/u_encode_r/position_23[4]`` with +9.6 ps
   * - I-2
     - The launch from the BIST select was timed in no mode: ``func`` held it at 0 and ``mbist`` at 1, yet the first write follows one cycle after the select rises, through every BIST mux and the lane gate enables
     - Serious
     - ``mbist`` leaves the select free, so both sides of each mux and the select's transition are timed, as the flow's repair already did. The BIST busy level, which the select drives, is listed as a synchronized crossing
     - Sign-off timing of route-11's database with the new ``mbist`` constraints (run sdc-01): 14,294 setup endpoints, worst +32.6 ps; the select's own paths to the macros' write enables start at +430 ps at SS
   * - I-3
     - With the surviving mutant ``u_mbist.drain`` stuck at 1, ``bist_active`` may fall before the last compare, and with ``pix_out_ready`` low the lane gates close, so the last read of the final element may never be compared
     - Serious
     - None needed. A probe of the RTL showed ``advance`` and all ten lane gate enables at 1 from the start to the end of the test with ``pix_out_ready`` low and 4 beats held: a start needs an empty lane, and no beat enters during the test, so the held beats and the arrivals never exceed the 4 places at the output. The mutant only brings the fall of ``bist_active``, ``BIST_DONE`` and the input's opening forward by one cycle, which the specification leaves free, and it stays a listed survivor
     - ``test=faults``: a coupling fault in lane 0 encode R that only the last read of the final element sees (word 254 falling sets bit 9 of word 255), with ``pix_out_ready`` low and 4 beats held, reports exactly the 11 faulted macros. With the mutant applied by hand the run still passes, and the sign-off mutant check gives 19 of 20 with the same survivor
   * - I-4
     - The floorplan check lost its planted fault when the ring node fence was taken out
     - Minor
     - The check now holds the placer's ring node in the middle band and each ring port's register within 60 um of its pin; the fault ``far_ring_register`` moves the register of ``ring_in_data[0]`` to the south edge
     - ``scripts/check_floorplan.py`` on route-11's placement: register at most 42 um from its pin, and with the fault 215 um and ``FAIL ring ports``. The sign-off faults check of route-13 plants it too
   * - I-5
     - In shift all 16 macros stay enabled and clocked through the transparent gates, and shift power had not been estimated
     - Minor
     - Estimated: by one method for both modes on the routed database at SS, shift takes 10.8 mW (every net toggling at half the 100 MHz rate, macros at a tenth of their read power) against 191 mW in ``func`` at the timer's default activity, and its static drop on VDD is 0.18% against 3.63%. Scaled to the sign-off figures of ``func`` (92.6 mW, 1.16%), shift draws about 5 mW and drops under 0.1%, so it needs no limit of its own
     - ``make mode-power`` (``flow/scripts/report_mode_power.tcl``) in run route-13, also in the integration notes. On route-11, before the grid change, it gave 10.8 mW and 0.30% against 3.60%

Release 1.1 plan review
-----------------------

A reading of the release 1.1 plan against the release 1.0 flow, checks and views gave the cases V-1 to V-5.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V-1
     - Spare flops inserted after global placement are SDFH, which the stitcher takes from ``3_place.odb``, so chain lengths change and tied clocks stop the shift. Kept off the chains, they fail the target check and the capture test, which hold every SDFH to a chain, and a tied clock is an unclocked register to ``check_setup`` in the repair stages
     - Serious
     - Every spare's name starts with ``spare_``, and a spare flop's clock, data, scan input and scan enable are tied. The stitcher, the scan shift and capture tests, the target check and the flow's constraint check leave out exactly the ``spare_`` instances, and the target check holds them equal to the committed spare list, with tied inputs and open outputs
     - Run spares-01: 8 chains of 830 and 831 flops as before, ``make scan-shift`` and ``make scan-capture`` pass with 32 spare flops left out, ``make check-targets`` holds 944 spares to the list. The planted fault ``spare_register`` (a real register renamed ``spare_``) fails the target check
   * - V-2
     - The models were written with ideal clock ports and the read-back never drove the clocks, while BUFx2 on ``core_clk`` moves the reference register 10.3 ps late and 7.8 ps early at SS, so output setup and input hold could read better than flat
     - Serious
     - Late arcs at the slowest clock edge that the integration notes allow and early arcs at an ideal edge, by ``set_input_transition``, and every case of the read-back drives the clocks
     - ``make check-views`` at SS, TT and FF with BUFx2, HB1xp67 and ideal edges, runs views-02 and route-16
   * - V-3
     - A scalar input check taken at the slowest edges raises the setup requirement but lowers the hold requirement, so hold reads better than flat with the specification's driver
     - Serious
     - Two sessions a corner. Setup checks with the slowest data edge and an ideal clock edge, hold checks with an ideal data edge and the slowest clock edge, which is where each is worst. The read-back has a fast case
     - ``make check-views``, runs views-02 and route-16: no port better than flat by more than 0.01 ps
   * - V-4
     - The view check was two-sided (2 and 10 ps), so a pessimistic model failed it, the planted fault crashed on a table, and a SPEF note above the header fails the SPEF check
     - Serious
     - One-sided comparison with a ceiling for each entry, faults that move every entry of a scalar or a table, and one SPEF file without a note
     - ``signoff run --only faults``: ``shifted_liberty_arc`` and ``raised_early_arc`` caught by the sign check, runs views-02 and route-16
   * - V-5
     - route-14 differed from route-13 after the tree stage and still ended with the same netlist and DEF, so two clean builds that agree prove no fix. The GDS writer stamps the time, so identical layouts differ as files
     - Serious
     - The tree stage was run ten times from one stitched database before and after the fix. Every stage flips cells with our own step in order of instance name, with ties left unflipped. Two clean builds are compared file by file by ``scripts/compare_builds.py``, with the time stamps of the GDS and the SPEF left out
     - Record tree-repeat: ten databases before the fix, one after, and the shift hold and global routing stages repeat too. Record route-16-17: route-17a, route-17b and route-16 agree in 28 of 28 files, from ``3_place.odb`` to the GDS and every view. route-13 against route-14 differs in the tree stage's databases, which shows the comparison fails

Release 1.2 plan review
-----------------------

A reading of the plan for revision 2 worked the metal-only change through normal operation, resets, mode changes and the budgets. The function held: the beat at the head keeps its slot, so the latency stays 28 cycles, the input takes 37 of every 40 cycles during the fastest burst, a core reset clears the queue, and a memory test start with a token waiting is still refused. It found the cases W-1 and W-2 in the sign-off of the change.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W-1
     - The new net from the table loader runs about 100 um west through the middle band. The incremental router also moves neighbouring nets and clock trunks, and hold at FF has 6.8 ps that a metal-only change cannot mend with new buffers. A ``[frozen]`` table that names no layers would not show that other nets moved
     - Serious
     - Only the 17 changed nets are routed: the global router runs where every other net is special wiring, and the detailed router where every other net keeps its wire and has no guide. Their wires are spliced in, every other net's wire entries are held equal to the release's, and ``[frozen]`` lists every routing and via layer with the changed nets as its only exceptions. Hold at FF and clock-pin slew are compared before and after
     - Runs eco1-01 and route-18: the DEF of 63,068 of 63,068 other nets unchanged, ``frozen`` passes with 17 nets rerouted and no cell added, moved or resized, hold at FF +6.758 to +6.741 ps, no clock-pin slew moved by more than 0.17 ps. eco1-01, with the detailed router in the special-wiring session, failed sign-off's routing check on 3 corner spacings
   * - W-2
     - Used spares keep their ``spare_`` names, and the target check wants every ``spare_`` gate tied and open, so it fails on the ECO database. Marking the committed spare list as used breaks revision 1's ``rebuilt`` check, and building revision 2's views into the same folder overwrites revision 1's
     - Serious
     - Revision 1's views and spare list stay. Revision 2's views go into ``build/views_eco1`` and are committed as ``views/romblon_eco1*`` with their own ``[[rebuilt]]`` entries. Its spare list has a column for used spares, and the target check holds a used spare to its new connections and every other spare to revision 1's rules
     - Run route-18: ``make check-targets-eco1`` passes with 6 used spares, sign-off of both levels holds each level's committed views equal to its own rebuilt ones, and the planted faults ``used_spare_tied`` and ``unused_spare_connected`` fail the target check

Release 1.3 plan review
-----------------------

A reading of the plan for the derivative, with the locked limits and release 1.2's sources and run records, worked the compact outline through placement, the flow's make rules and the budgets. The pin budgets held, because each pin keeps its share of its edge and the west and east wires only shorten. The middle band keeps about 32 rows, the spare stage still reaches every row within about 23 um, and the static drop was expected near 1.5%, because the macros draw most of the power whatever the die. It found four cases.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X-1
     - The compact core less the macros and their keep-outs leaves about 11,100 um2 of rows, which the release's cells fill to 71% at the floorplan and 76% routed, not the 60% budgeted on the core less the macros. With the shared placement density of 0.60 the first global placement stops, and there is no congestion map to set the density from
     - Serious
     - Density is budgeted on the rows left after the keep-outs. The keep-out on the three sides of a macro without pins is cut to 0.54 um, which leaves 12,133 um2 of rows and a density of 65.2% at the floorplan. The variant has its own placement density of 0.76. A trial ran through the clock tree and global routing before the floorplan was fixed
     - Run compact-01: global placement at 0.76, global routing with no overflow and the congestion map, flow setup at global routing +0.6 ps against the release's +3.8 ps by the same script, and sign-off as given in the README
   * - X-2
     - The floorplan stage sizes the core from a utilization and rounds to the nearest row. At 0.68 it gives 353 rows and a die of 199.26 x 99.63 um, 19,852 um2, over the locked 19,800
     - Serious
     - The variant sets the outline in rows: 352 core rows, a die of 198.72 x 99.36 um (19,745 um2), 68.3% at the floorplan. The floorplan check holds the row count, the die area and the aspect against the limits
     - Run compact-01: ``make check-floorplan-compact`` passes with 352 rows and 19,744.8 um2. The planted fault ``extra_core_row`` (353 rows) fails it on the core rows and the die area
   * - X-3
     - The placement density and the keep-outs were exported from ``flow/config.mk`` to every variant, and that file is in the stamp ahead of synthesis. A trial made there synthesizes and rebuilds revision 1, the ECO stage and both sign-offs, and a changed keep-out changes revision 1's rows
     - Serious
     - One settings file per variant with a stamp of its own, on which only that variant's stages depend. ``flow/settings/base.mk`` holds the release's values and ``flow/config.mk`` stays as released. The stages are shared
     - Run route-21: revision 1 rebuilt with the shared stages equals the release's build (route-20) in 28 of 28 files, and ``make eco1`` on it gives revision 2's databases, GDS and SPEF as released. The derivative's trials ran no synthesis and no stage of revision 1
   * - X-4
     - The markers in revision 1's routing came from a checker run in a box around the changed nets. A run cuts wires at the edges of its tiles and box, and the cut ends show as end-of-line and corner markers, so they would count as faults of two signed-off revisions
     - Minor
     - The bare check is run over the whole die of each revision twice, with the tiles moved 1 um between the runs, and each marker is placed against the cuts of its tiles and box
     - Record markers-01: 81 and 47 markers on revision 1, the same on revision 2, every one on a cut and moved with the tiles, so none is a fault of the layout. The release's five box markers lie on cuts too. A marker moved off the cuts fails the classifier

Release 1.4 plan review
-----------------------

The plan for the 1.2 GHz speed grade was read with the locked limits and release 1.3's sources, notes and SRAM models, and the grade was worked through the port budgets, the bench, the modes, the drop and the 8K60 arithmetic. Revision 2's RTL was also run with the released bench at 0.833 ns. The port budgets, the 8K60 rates, the macro power, the drop estimate, the memory test's paths and the skew of the port registers held. Five cases were found. S-2 to S-5 are covered by the speed grade's trial and layout, runs speed-01 to speed-05.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S-1
     - Sign-off runs every bench run at the level's first clock, so the speed grade's bench runs at 0.833 ns against a 5 ns ring clock, a ratio of 6.0 where the released bench assumes 5.0. Revision 2's RTL failed ``test=tables,seed=4`` (0 words dropped by a 200-cycle stall) and ``test=commits,seed=3`` (a commit during a stall with a tagged SOF inside did not wait), and the memory test read 2,666 cycles against 2,620
     - Serious
     - Both failures were traced to the bench. Every length that the ring sets is written in ring cycles or word slots and converted by the two periods, and the core clock keeps an exact period of whole picoseconds. The interface note gives the drop thresholds and burst rates as functions of the ratio, with the figures at 1.0 and 1.2 GHz, and the memory test's count at both. The speed grade's count is a goal of its own
     - Record bench-01-03: at 1.0 ns every run of revisions 1 and 2 gives the released bench's log line for line. At 0.833 ns every run of both revisions passes, a stall of 120 cycles drops no word and one of 240 drops one, the burst rate is 1,875 pixels per 1,000 cycles and the memory test 2,666 cycles. Coverage is 99.36% of lines and 98.51% of branches at every level, and 19 of 20 control mutants and 29 or 30 of 30 others are caught, the 30th being an equivalent mutant whose proof ends in some runs only
   * - S-2
     - In the output buffer the write enables of all three entries depend on ``pix_out_ready``, so the port reaches about 300 loads, not 80. A fanout tree will not recover the 108 ps that the port needs at 0.833 ns, and the plan's rule for RTL changes did not allow the fix
     - Serious
     - Each arriving lane beat is written into the entry at the write pointer, which is always free, so the port moves only the port register, the pointers and the count (about 81 loads). An RTL change may be any change that keeps every port's behaviour cycle for cycle
     - Record speed-01-05: in the trial, ``pix_out_ready`` reached ``buffer_data[169]`` 1.7 ps short at placement with ideal clocks, through one buffer with 26 loads. The patch ``eco/1g2/rtl.patch`` is proved equal to revision 2's output buffer at every output by ``make prove-1g2-stream-out`` (k-induction, and it fails on a copy that writes one entry ahead), and the locked bench passes on the patched copy with the figures of revision 2's RTL
   * - S-3
     - The drop trigger of 1.7% was set on the flow's estimate at the first placed database, which read about 1.5 times the sign-off figure in revision 2. At 1.2 GHz it would read about 2.1% and add straps that sign-off does not need
     - Minor
     - The trigger is 2.6% on the flow's estimate, about 1.7% at sign-off
     - Record speed-01-05: the flow's estimate on the speed grade's first placed database read 1.85% on VDD and 1.76% on VSS (revision 2: 1.76%), under the trigger, so the grid keeps its plan
   * - S-4
     - At 2,250 against 2,376 Mpixel/s the upstream falls 407 pixels behind over a 7,680-pixel line, not 430, and the mixer receives the same gaps, which the integration rule left out
     - Minor
     - Figures corrected in the plan, and the rule covers the upstream and the mixer
     - The plan's section on the speed grade and the integration notes' section on the speed grade
   * - S-5
     - Constraints of all three modes at 0.833 ns would put scan shift at 0.833 ns, where the tester's 2 ns budgets exceed the period
     - Minor
     - ``func`` and ``mbist`` run at 0.833 ns and ``shift`` stays at 10 ns
     - ``constraints/1g2/``: ``func`` and ``mbist`` at 833 ps and ``shift`` as released, read by sign-off's three modes (record speed-01-05)

Release 1.6 review of the reset change
--------------------------------------

The changed sections on resets and crossings of the plan and the interface note were read with the requirements alone, and the new reset levels, acknowledges and ring-side hold of ``BIST_BUSY`` were worked edge by edge at 1.0 and 1.2 GHz against a 200 MHz ring clock. The port edges, the 16-cycle core reset, the 4-cycle ring reset, the order of the core reset level and ``BIST_DONE`` at the ring, and the held data margins held. Five cases were found, all in the documents.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C-1
     - If the core reset cleared the ``RUN`` synchronizer, a start sent with ``RUN`` at 1 during a core reset would be acted on at edge r+3, with ``RUN`` read as 0 and the lane empty, and a test would clear every table under traffic. The plan did not say which synchronizers the reset leaves alone
     - Serious, if so built
     - None needed in the RTL: no synchronizer has a reset. The plan now says so
     - The plan's section on resets, and the synchronizer module, whose flops have no reset. ``reset_cases_tb`` sends the start with ``RUN`` at 1 so that its closing byte lands 0 to 15 cycles into a 16-cycle core reset and 30 into a 48-cycle one, with beats queued: the start is refused (0100 with ``LOST``), no test runs, and the queued beats and the frames after the reset use the committed tables
   * - C-2
     - The test ends, STATUS reads 0010, and a core reset comes before frame 5. BIST_FAIL then reads 0, and the procedure would record every macro as passing
     - Medium
     - The procedure takes the results only from a frame 5 that closes with ``LOST`` clear, and otherwise runs the test again
     - The interface note's memory test procedure. ``reset_cases_tb`` runs the procedure with two macros made to fail and a core reset 40 cycles before to 19 cycles after the first byte of frame 5: the frame closes with ``LOST``, STATUS reads 0000 with ``LOST``, and the procedure run again finds both macros
   * - C-3
     - A ring reset during a commit that waits for a tagged beat may or may not let the core copy, and the note listed no outcome
     - Medium
     - A row in the table of requests that meet: the commit may or may not be made, ``COMMIT_PENDING`` reads 0 after the reset, and the master writes COMMIT again
     - The interface note. ``reset_cases_tb`` holds a tagged beat with ``pix_out_ready`` low and aims a 4-cycle ring reset at 12 phases around the end of the stall: the first read reads ``LOST`` alone, and a COMMIT written again is made. The waiting commit was made at some phases and not at others, so both outcomes occurred
   * - C-4
     - The note said that the core repeats a copy after a reset, and the plan that no request is acted on twice
     - Minor
     - The note speaks of a commit copy, and the plan of table words and starts, and says why a commit differs
     - The plan and the interface note
   * - C-5
     - The cycle in which the ring first sees ``BIST_DONE`` while the hold of ``BIST_BUSY`` is still set was not specified, and a set that wins would read 0011
     - Minor
     - The note says that ``BIST_BUSY`` reads 0 in that cycle
     - ``ring_node_tb``: STATUS read in every ring cycle around the end of a test with busy and done a ring cycle apart in both orders, never 0011
