bench-01 to bench-03: the bench at other core clocks
====================================================

The speed grade ``romblon_1g2`` runs revision 2's RTL with ``core_clk`` at 0.833 ns against the 5 ns ring clock, a ratio of 6.0 where every release so far ran 5.0. Sign-off runs each bench run at the level's first clock, so the released bench was run at that clock first (bench-01), then made to derive its clock-dependent lengths from the two periods (bench-02), and then held to the released coverage and mutants at every level (bench-03). None of these runs touches a layout.

bench-01: the released bench at 0.833 ns
----------------------------------------

``signoff run signoff/romblon_1g2.toml --only bench`` at commit 343de49, with first versions of that configuration and of ``design_1g2.json`` (revision 2's sources and bench, ``core_clk`` at 0.833 ns)::

   FAIL  bench        14 of 16 items passed, 25 s
        fail run/test=commits,seed=3: BENCH FAIL 62463 ns: commit during a stall with a tagged SOF inside did not wait,
             after: 61489 ns: commit sweep from offset -40 to 20: oooooooooooooooooooooooooooooooooooooooooooooooooooooonnnnnnn
        fail run/test=tables,seed=4: BENCH FAIL 91316 ns: 0 words dropped by a 200-cycle stall, after: 91316 ns: 200-cycle
             stall: words 4 to 11 arrive at cycles 25 stored, 74 stored, 122 stored, 170 stored, 218 stored, 266 stored, 314
             stored, 362 stored from its start
   figures: ... bench_pixels_per_kcycle=2000 bench_latency_cycles=28 bench_cycles=58485 bench_mbist_cycles=2666

Both failures are the bench's. We traced them in a copy of the bench that printed the commit handshake, the tag and the ports at every core edge (the copy is not kept).

``commits``. The bench queues a frame of 448 beats, then a held frame whose SOF turns ``pix_out_ready`` low, and writes a commit as the first frame enters. The commit's five register frames take 385 ns of ring time from the first frame's SOF to the copy, at either clock. 448 beats last 448 ns at 1.0 ns but 373 ns at 0.834 ns, so the held SOF left the input before the copy and was not tagged:

=============================================  ===========  ===========
Event                                          1.0 ns       0.834 ns
=============================================  ===========  ===========
SOF of the 448-beat frame taken                62,074 ns    61,569 ns
First commit copied, bank armed                62,459 ns    61,954 ns
SOF of the held frame taken                    62,522 ns    61,943 ns
``tag_taken``                                  62,523 ns    none
Second commit reaches the core                 62,921 ns    62,366 ns
Second commit, ``tag_in_flight`` at its copy   1, waits     0, copied
=============================================  ===========  ===========

With no tagged beat inside, the second commit replaced the pending bank at once, as the interface note specifies for a commit before any SOF has been tagged. The RTL is right.

``tables``. The 200-cycle stall starts 20 cycles after word 3 took its input slot. At 0.834 ns a word arrives every 48 core cycles, so the stall spans four arrivals and the fifth comes at cycle 218, after ``pix_out_ready`` rose. By the slot rule no word is dropped. We turned the bench's expectation into a note in a copy: the RTL then closed the burst with ACK alone, STATUS read no OVERRUN, every beat matched the entries as they settled, and the run ended in BENCH PASS. The bench's stall assumed 40-cycle slots.

The trace found a third fault of the bench. The clock was made by ``#(core_period / 2.0)``, and 0.4165 ns rounds to 417 ps in a 1 ps time step, so the run went at 0.834 ns while the bench's own edge arithmetic used 833 ps and drifted by one cycle every 694 ns. The tables log shows it::

   67465 ns: pix_in_ready fell -86 to -1 cycles after the last byte of a word

bench-02: the bench with derived lengths
----------------------------------------

Every length that the ring sets is now kept in ring cycles, or in word slots of W = 8 ring cycles in core cycles, and converted by the two periods. Each conversion gives the released figure at 1.0 ns. The core clock is made of a low phase of 417 ps and a high phase of 416 ps at 0.833 ns (500 and 500 ps at 1.0 ns), so its period is exact. The bench as it stands came in three commits, 042614c, f1faa6b (the watchdog) and f817536 (the idle period and the sweep's lower end).

=====================================  ======================================  ==================  ====================
Length                                 Rule                                    1.0 ns              0.833 ns
=====================================  ======================================  ==================  ====================
Commit sweep around an SOF             8 ring cycles or 40 core cycles back,   -40 to 20           -48 to 24
                                       whichever is more, to 4 ring cycles
Frame that outlasts a commit           89.6 ring cycles                        448 beats           538 beats
Core reset across a commit or a word   -1 to +8 ring cycles                    -5 to 40            -6 to 48
Core reset that outlasts a burst       60 ring cycles                          300                 360
Commit settle time                     4 ring and 80 core cycles               100 ns              86.6 ns
Idle input cycle against words         W + s or W - s, then W + 1              43 and 41           43 and 49
Stalls in mid-burst (revision 2)       2.5 W and 5 W                           100 and 200         120 and 240
Stall start after a word's slot        W / 2                                   20                  24
Waits for tokens                       5 W and 25 W                            200 and 1,000       240 and 1,200
Memory test limits in ring cycles      2 x 4,000 core cycles                   1,600               1,333
Status time-outs                       600 or 400 ring cycles,                 3,000, 2,000 and    3,000, 2,000 and
                                       6,000 core cycles                       6,000 ns            4,998 ns
Run watchdog                           40,000 ring and 200,000 core cycles     400 us              367 us
=====================================  ======================================  ==================  ====================

The step s is the smallest from 3 up that shares no factor with W, so that the idle cycle meets the words at every offset: 3 for W = 40 and 5 for W = 48. In revision 1 a token enters only at an idle cycle, so a period of W + s leaves 32 s / (W + s) of a 32-word burst waiting, and the bench uses W - s where that would exceed 2.5 words. With W + s alone (commit 042614c) revision 1's ``test=tables,seed=4`` failed at 0.889 ns, where W is 45 and s is 7::

   BENCH FAIL 47424 ns: burst of 32 words to curve 1 from entry 0: closing status 05, expected 01 (bits 00 not compared)

At 1.0 ns we ran ``signoff run --only bench`` with the released bench (commit 343de49) and with the new one at each of its three commits, at ``romblon`` and ``romblon_eco1``, and compared every run's log, and ``romblon_compact``'s too at f817536. They are equal line for line except the source line of ``$finish`` and Verilator's own timing lines. The FIGURE lines and last lines, the same before and after::

   revision 1 and 2  test=workload             FIGURE stream_start_ns 26802  stream_end_ns 27342  pixels_per_kcycle 2000  latency_cycles 28  cycles 48958  BENCH PASS
   revision 1 and 2  test=backpressure,seed=1  FIGURE cycles 32163  BENCH PASS
   revision 1 and 2  test=backpressure,seed=2  FIGURE cycles 32519  BENCH PASS
   revision 1 and 2  test=commits,seed=3       FIGURE cycles 64126  BENCH PASS
   revision 1        test=tables,seed=4        FIGURE cycles 53656  BENCH PASS
   revision 2        test=tables,seed=4        FIGURE burst_words_lost 0  burst_pixels_per_kcycle 1850  cycles 94332  BENCH PASS
   revision 1 and 2  test=resets,seed=5        FIGURE cycles 69337  BENCH PASS
   revision 1 and 2  test=resets,seed=6        FIGURE cycles 66843  BENCH PASS
   revision 1 and 2  test=handshakes,seed=7    FIGURE cycles 78275  BENCH PASS
   revision 1 and 2  test=mbist                FIGURE mbist_cycles 2620  cycles 38562  BENCH PASS
   revision 1 and 2  test=faults,...           FIGURE cycles 3642  BENCH PASS
   revision 1 and 2  test=access,seed=8        FIGURE cycles 13532  BENCH PASS
   revision 1 and 2  test=extremes             FIGURE cycles 63345  BENCH PASS

Revision 2's ``test=burst``, which is not among the twelve runs, also gave the released log at 1.0 ns.

At 0.833 ns every run of revision 2 passes (``signoff run signoff/romblon_1g2.toml --only bench``, 16 of 16 items). The runs that changed, at f817536::

   test=commits,seed=3   commit sweep from offset -48 to 24: ooo...o (62) nnnnnnnnnnn (11)
   test=tables,seed=4    640 words in 30828 cycles (642 word periods of 48 cycles), 28911 beats taken in them
                         pix_in_ready fell 10 to 11 cycles after the last byte of a word
                         120-cycle stall: words 4 to 11 arrive at cycles 21 stored, 69 stored, 117 stored, 165 stored, 213 stored, ...
                         240-cycle stall: words 4 to 11 arrive at cycles 20 stored, 68 stored, 116 stored, 164 stored, 213 dropped, ...
   figures: bench_pixels_per_kcycle=2000 bench_latency_cycles=28 bench_burst_words_lost=0 bench_burst_pixels_per_kcycle=1875 bench_mbist_cycles=2666

The burst rate is 45 beats in each 48-cycle slot, 1,875 pixels per 1,000 cycles. The set changes at sweep offset 14 against 12 at 1.0 ns. That fits a copy about 2 ring cycles and 2 core cycles after the commit's last byte (12 = 2 x 5 + 2, 14 = 2 x 6 + 2).

We also ran the bench binaries of f817536 directly at other core periods, all twelve runs of each revision and revision 2's ``test=burst``:

==========  ===========  ===========  ==========================  ===================
Period      Revision 1   Revision 2   Burst (pixels per 1,000)    Memory test cycles
==========  ===========  ===========  ==========================  ===================
0.667 ns    12 of 12     13 of 13     1,900                       2,729
0.75 ns     12 of 12     13 of 13     1,888                       2,640
0.833 ns    12 of 12     13 of 13     1,875                       2,666
0.889 ns    12 of 12     13 of 13     1,867                       2,678
1.0 ns      12 of 12     13 of 13     1,850                       2,620
1.25 ns     12 of 12     11 of 13     1,813                       2,608
1.5 ns      12 of 12     11 of 13     1,776                       2,600
==========  ===========  ===========  ==========================  ===================

At 1.25 and 1.5 ns revision 2's ``tables`` and ``burst`` fail with "the stall leaves the fate of decode word 30 open". The slot is then 32 or 27 cycles, and the 5-slot stall ends within the restart slack of a word's arrival, where the bench's model of the slots declines to predict. No level runs a core clock below 1.0 GHz, so we left it. The memory test's count moves with the phase of the polls, as below.

The memory test reads 2,666 cycles against 2,620. We printed its events in a copy of the bench (``test=mbist``, seed 1):

========================================================  ===========  ===========
Event                                                     1.0 ns       0.833 ns
========================================================  ===========  ===========
Status byte of the start frame taken (count starts)       508.5 ns     508.5 ns
Memory test running (``bist_active`` seen high)           522 ns       521 ns
Test done (``bist_done``)                                 3,084 ns     2,656 ns
Done seen by the ring's synchronizer                      3,093 ns     2,668 ns
Poll that first reads ``BIST_DONE`` (count ends)          3,128.5 ns   2,728.5 ns
Core cycles counted                                       2,620        2,666
========================================================  ===========  ===========

The test runs 2,562 core cycles at either clock. The rest is ring time, 58 ns at 1.0 ns and 86 ns at 0.833 ns, and most of it is the wait for the next poll (35.5 ns against 60.5 ns), because the polls come every 16 ring cycles and the done flag reaches the ring at another phase of them. ``romblon_1g2`` therefore has its own goal of 2,666 cycles.

bench-03: coverage and mutants
------------------------------

``signoff run --only lock,design,bench,coverage,mutants`` with the bench at f817536, one level at a time at six threads. Coverage was the same at every level and both clocks, and the same in the earlier runs at 042614c and f1faa6b:

===============  ========  ===================  ===================  ============  ================
Level            Clock     Lines                Branches             Mutants, all  Mutants, control
===============  ========  ===================  ===================  ============  ================
romblon          1.0 ns    99.36% (621 of 625)  98.51% (264 of 268)  30 of 30      19 of 20
romblon_eco1     1.0 ns    99.36% (621 of 625)  98.51% (264 of 268)  29 of 30      19 of 20
romblon_compact  1.0 ns    99.36% (621 of 625)  98.51% (264 of 268)  30 of 30      19 of 20
romblon_1g2      0.833 ns  99.36% (621 of 625)  98.51% (264 of 268)  30 of 30      19 of 20
===============  ========  ===================  ===================  ============  ================

The control survivor is ``u_mbist.drain`` stuck at 1 at every level, as released (design review, I-3). The survivor at ``romblon_eco1`` is mutant 30, bit 1 of ``product_sum_5`` in ``luma_sum``, which is equivalent. The command proves it with ABC under a CPU limit, and the proof ends either with "Networks are equivalent" or after "Reached limit on the number of timeframes (8)" with no verdict, which the command counts as a survivor. Over the 21 runs of this record and of two CI runs, at all four levels and five commits, it ended with "equivalent" 9 times, at every level at least once, and never with a difference. Revision 2's three levels give the command the same proof input, byte for byte. The build folder of release 1.3's clean build (route-22, commit a3b3c34) has the same case at ``romblon_eco1``. The bars (26 of 30 and 14 of 20) held in every run.

``.ci/run`` in a fresh clone with an empty HOME passed in 910 s at commit 093979b and in 849 s at 7287c04, with the speed grade's bench, coverage and mutants beside the two released benches and both flows through global placement.

What was not run: the flow beyond CI's global placement, gate-level simulation and every check after ``mutants``, because the bench change touches no RTL and no layout.
