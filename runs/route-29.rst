Run route-29: make signoff of release 1.6, commit 4b0a3d6
=========================================================

``make signoff FLOW_THREADS=5`` in a fresh clone of commit 4b0a3d6 with an empty build folder, uninterrupted, with nothing else running on the machine but a few file comparisons at the lowest priority once the layouts were done. It started at 15:05 UTC and ended after 4 h 58 min (``/usr/bin/time``: 4:57:49 wall clock, 11.4 GB peak resident memory) with exit code 0.

=====================  =======================  =========================================================================================================
Level                  Verdict                  Figures (sign-off command's report)
=====================  =======================  =========================================================================================================
``romblon``            SIGNOFF PASS, 30 checks  setup +40.1 ps at SS, hold +0.5 ps in shift at FF (+4.3 ps in function), 62,631 cells, clock-pin slew 39.5 ps
``romblon_eco1``       SIGNOFF PASS, 30 checks  setup +42.5 ps at SS, hold +7.5 ps at FF, 62,313 cells, clock-pin slew 47.6 ps
``romblon_compact``    SIGNOFF PASS, 30 checks  setup +41.6 ps at SS, hold +4.6 ps in shift at FF, 62,116 cells, clock-pin slew 40.0 ps
``romblon_1g2``        SIGNOFF PASS, 30 checks  setup +8.2 ps at SS, hold +6.3 ps at SS and +4.9 ps at FF, 62,961 cells, clock-pin slew 52.3 ps
=====================  =======================  =========================================================================================================

Each level's lock, frozen, antenna and levels checks were not applicable. ``rebuilt`` passed 8 of 8 items at every level, so the committed views equal the build's, the speed grade's among them. ``record`` passed at every level (22 items at ``romblon``, 24 at the others). The mutant runs took 31 to 50 minutes a level.

Every one of our own scripts passed at every level: the target and floorplan checks (15 of 15 at each level, 6 of 6 for the routed speed grade), scan shift (8 chains, 3,324 cycles at 10.0 ns), scan capture (16 patterns, 660 of 660 macro inputs observed), the four-state reset check, view read-back, pin check, clock report, mode power, and the unit benches (15 of 15 runs, ``reset_cases_tb`` with 169 checks on each RTL set). The log holds no line with FAIL.

``scripts/compare_builds.py`` against route-27's build folder (revision 1, revision 2, derivative) and route-28's (speed grade):

.. code-block:: text

   base     BUILDS AGREE: 28 files
   rev2     BUILDS DIFFER: 1 of 28 files   (1_2_yosys.v)
   compact  BUILDS DIFFER: 1 of 28 files   (1_2_yosys.v)
   1g2      BUILDS DIFFER: 1 of 28 files   (1_2_yosys.v)

The synthesized netlists differ only in the build folder's name in their source attributes: with that name replaced, each equals the other line for line. Every stage database, the GDS, the SPEF and every view are equal, so the speed grade's layout is route-28's and its figures above are route-28's figures.
