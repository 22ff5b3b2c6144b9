Runs reset-01 to reset-03: core reset at the ports, held answers, BIST status
==============================================================================

Three defects of the shared RTL were found from the ports and the crossings: a beat taken at the edge at which the core reset clears the input port register, a table result and a BIST refusal loaded again during a core reset, and BIST_BUSY and BIST_DONE crossing in separate synchronizers so that STATUS could read 0000 or 0011 at the end of a test. Each got a test first (commit 7589f43), then the mends (commit d320827). The runs below were made on these two commits before the last commits of release 1.4 were placed ahead of them in the history. Those commits change the speed grade's hold ECO script and views, which no bench reads.

reset-01: the tests on the released RTL
---------------------------------------

``make unit-bench`` at commit 7589f43, in a fresh clone: all 12 runs (4 benches at revision 1, revision 2 and the speed grade) failed::

   UNIT FAIL 30 errors, first: 175 ns: core period 1.000 ns, core_rst_n falls 1 ps and rises 507 ps after an edge: a beat is taken at edge s+2, at which ...
   UNIT FAIL 245 errors, first: 168 ns: core period 1.000 ns, ring phase 0, reset 1 edges after the acknowledge: result changed from 01 to 00 at edge 2 ...
   UNIT FAIL 245 errors, first: 28 ns: core period 1.000 ns, ring phase 0, lane busy, reset 1 edges after the acknowledge: refusal changed from 1 to 0 ...
   UNIT FAIL 24 errors, first: 1523 ns: core period 1.000 ns, ring phase 0, busy falls first, read offset 2: STATUS bits 7 to 4 read 0000 with LOST clear

The top bench's runs ``test=resets`` (seeds 5 and 6) and ``test=handshakes`` fail on the released RTL with ``pix_in_ready`` high at edge r+3, at revisions 1 and 2 and at 0.833 ns, because the released reset ends one edge earlier.

reset-02: a reset term on arrival alone
---------------------------------------

The first mend gave ``arrival`` in ``table_loader`` and ``mbist_controller`` a reset term, as the commit copy in ``param_bank`` has, and kept the acknowledge's reset. ``core_reset_tb`` and ``ring_node_tb`` passed, and ``table_loader_tb`` and ``mbist_controller_tb`` still failed for a core reset 1 or 2 core cycles after the acknowledge (1 to 3 at 0.833 ns). The reset cleared the acknowledge before any ring edge could sample it, the core saw the request still high after the reset and answered the word again, and the ring took "stored" for a word that had been dropped, or "accepted" for a refused start.

The acknowledge now has no reset of its own. It falls with the request, also during a core reset, and the core acts on no request in reset, so the answer stays until the ring has taken it.

reset-03: the mends
-------------------

At commit d320827:

=====================================================  ==================  ==================
Run                                                    reset-01            reset-03
=====================================================  ==================  ==================
``make unit-bench`` (12 runs)                          12 fail             12 pass
``signoff --only lock,design,bench``, ``romblon``      bench fails 3       3 passed, 16 of 16
``signoff --only lock,design,bench``, ``romblon_eco1``  bench fails 3       3 passed, 16 of 16
``signoff --only lock,design,bench``, ``romblon_1g2``   bench fails 3       3 passed, 16 of 16
``scripts/xcheck.py``, three levels                    not run             PASS, 330 cycles
``make prove-1g2-stream-out``                          not run             PASS
=====================================================  ==================  ==================

The bench's figures are unchanged: 2,000 pixels per 1,000 cycles, latency 28, the memory test 2,620 cycles (2,666 at 0.833 ns), and the burst 1,850 and 1,875 pixels per 1,000 cycles with no word lost. ``signoff --only coverage,mutants`` at ``romblon`` passed, with ``u_mbist.drain`` stuck at 1 the one control survivor as before. Verilator's lint gives the same 17 warnings as on the released RTL.

Not run here: the tests on revision 2 and the speed grade before the mends were run by the unit benches only, and the bench's reset cases were not run at 0.833 ns on revision 1's RTL, which no level uses at that clock.
