Run route-30: make signoff of release 1.7, commit 5fe13dc
=========================================================

``make signoff FLOW_THREADS=5`` in a fresh clone of commit 5fe13dc with an empty build folder, uninterrupted. It started at 04:06 UTC and ended after 4 h 14 min (``/usr/bin/time``: 4:14:16 wall clock, 11.6 GB peak resident memory) with exit code 0. Two bench-only ``signoff run --only`` jobs of 4 threads ran beside it for its first 9 minutes (record bench-04's mutant tally).

=====================  =======================  =========================================================================================================
Level                  Verdict                  Figures (sign-off command's report)
=====================  =======================  =========================================================================================================
``romblon``            SIGNOFF PASS, 30 checks  setup +40.1 ps at SS, hold +0.5 ps in shift at FF (+4.3 ps in function), 62,631 cells, clock-pin slew 39.5 ps
``romblon_eco1``       SIGNOFF PASS, 30 checks  setup +42.5 ps at SS, hold +7.5 ps at FF, 62,313 cells, clock-pin slew 47.6 ps
``romblon_compact``    SIGNOFF PASS, 30 checks  setup +41.6 ps at SS, hold +4.6 ps in shift at FF, 62,116 cells, clock-pin slew 40.0 ps
``romblon_1g2``        SIGNOFF PASS, 30 checks  setup +8.2 ps at SS, hold +6.3 ps at SS and +4.9 ps at FF, 62,961 cells, clock-pin slew 52.3 ps
=====================  =======================  =========================================================================================================

Each level's lock, frozen, antenna and levels checks were not applicable. ``rebuilt`` passed 8 of 8 items at every level, so the committed LEF, Liberty models and spare lists equal the build's. ``record`` passed at every level (22 items at ``romblon``, 24 at the others). The bench passed 16 of 16 at every level with the full-width register reads of record bench-04. Mutants: 30 of 30 caught at every level, mutant 30 proved equivalent in this run, and 19 of 20 in control logic (``u_mbist.drain`` stuck at 1 survives, as before). Line coverage 99.37%, branch coverage 98.16% at every level.

Every one of our own scripts passed at every level: the target and floorplan checks (15 of 15, 6 of 6 for the routed speed grade), scan shift (8 chains, 3,324 cycles at 10.0 ns), scan capture (16 patterns, 660 of 660 macro inputs observed), the four-state reset check (330 cycles), view read-back, pin check, clock report, mode power, and the unit benches (15 of 15 runs, ``reset_cases_tb`` with 169 checks on each RTL set).

Every figure above equals route-29's. The build folder of route-29 was not kept on this machine, so the two builds were not compared file by file. ``rebuilt`` holds the views of this build to those committed from route-27 and route-28.
