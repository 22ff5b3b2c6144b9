Run bench-04: register reads at full width
==========================================

The interface note says that unused register bits read as 0. The bench read EXPONENT under the mask 0x0000_FFFF and RESCALE under 0x00FF_FFFF, so a read-data constant of the ring node with a bit set above the register's field passed every run. The reads of the shadow registers now compare all 32 bits against the written value masked to the register's field (``EXPONENT_BITS``, ``RESCALE_BITS``, ``OPTIONS_BITS`` in the bench).

Each one-line fault below was put into a copy of ``rtl/ring_node.sv`` and run with ``signoff run signoff/romblon.toml --only lock,design,bench``, with the bench before the change (commit b8a3a65) and after it. The EXPONENT fault was also run at ``romblon_eco1`` and ``romblon_1g2``, whose sources ``make eco1-sources 1g2-sources`` patched from the faulty copy.

=====================================================  ==================  ===============================================
Read-data fault in ``ring_node``                       bench at b8a3a65    bench after the change
=====================================================  ==================  ===============================================
EXPONENT ``{16'd1, shadow_exponent}``                  16 of 16 pass       13 of 16: ``commits`` seed 3, ``resets`` seeds 5 and 6
same, ``romblon_eco1``                                 not run             13 of 16, the same three runs
same, ``romblon_1g2``                                  not run             13 of 16, the same three runs
RESCALE ``{8'd128, shadow_rescale}``                   16 of 16 pass       14 of 16: ``resets`` seeds 5 and 6
OPTIONS ``{30'd1, shadow_options}``                    not run             14 of 16: ``resets`` seeds 5 and 6
CONTROL ``{31'd1, run}``                               not run             0 of 12, "CONTROL after reset"
STATUS ``{24'd1, status_value}``                       not run             0 of 12, "STATUS after reset"
BIST_FAIL ``{16'd1, bist_fail}``                       not run             13 of 16: ``mbist``, ``faults``, ``access``
BIST_FAIL ``32'd1`` while not valid                    not run             15 of 16: ``mbist``
unknown address ``32'd1``                              not run             14 of 16: ``resets`` seeds 5 and 6
=====================================================  ==================  ===============================================

A count of 0 of 12 means that all 12 runs failed, and the command then listed no clock or reset item. The first failing lines::

   BENCH FAIL 63258 ns: shadow write during a pending commit: EXPONENT reads 00010ccd, expected 00000ccd under mask ffffffff
   BENCH FAIL 30345 ns: ring reset in mid-traffic: EXPONENT reads 000114e4, expected 000014e4 under mask ffffffff
   BENCH FAIL 30425 ns: ring reset in mid-traffic: RESCALE reads 80966666, expected 00966666 under mask ffffffff

With the RTL as it is, the bench passes 16 of 16 at ``romblon``, ``romblon_eco1``, ``romblon_compact`` and ``romblon_1g2``, and its figures are unchanged (``bench_cycles`` 48,958, ``bench_mbist_cycles`` 2,620 at ``romblon``). Revision 2's bench patch applies with line offsets only.

Not run here: the faults of the last six rows against the earlier bench, and ``--only mutants`` and ``coverage``, which the release run makes at every level.
