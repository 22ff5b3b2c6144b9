Runs route-27 and route-28: one make signoff of release 1.6, and the speed grade's repeatability
==============================================================================================

Run route-27: make signoff of commit 7db1c8d
--------------------------------------------

``make signoff FLOW_THREADS=5`` in a fresh clone of commit 7db1c8d with an empty build folder, uninterrupted. Nothing else ran on the machine until its four sign-off runs had ended; its last own checks ran beside the two builds of route-28, which ran at the lowest priority. It started at 03:53 UTC and ended after 5 h 00 min (``/usr/bin/time``), with exit code 2. The lock check was not applicable, because the clone had no lock beside it.

=====================  ======================================================  ======================================================
Level                  Verdict                                                 Figures
=====================  ======================================================  ======================================================
``romblon``            SIGNOFF PASS, 30 checks                                 setup +40.1 ps at SS, hold +0.5 ps in shift at FF, 62,631 cells
``romblon_eco1``       SIGNOFF PASS, 30 checks                                 setup +42.5 ps, hold +7.5 ps at FF, 62,313 cells
``romblon_compact``    SIGNOFF PASS, 30 checks                                 setup +41.6 ps, hold +4.6 ps in shift at FF, 62,116 cells
``romblon_1g2``        SIGNOFF FAIL, 29 checks passed, ``rebuilt`` failed      setup +6.6 ps at SS (``pix_in_ready``; +11.5 ps at the west inputs), hold +6.2 ps at SS and +3.7 ps at FF, 62,961 cells, clock-pin slew 56.0 ps at TT
=====================  ======================================================  ======================================================

``record`` passed at every level, so every main figure lies within 2% of ``runs/signoff.csv`` (for slack, 2% of the period). Every one of our own scripts passed at every level: view read-back, pin check, four-state reset check, scan shift, scan capture (660 of 660 macro inputs observed), target and floorplan checks, clock report and mode power, and the unit benches (15 of 15 runs). The only failure of the run is the speed grade's ``rebuilt``:

.. code-block:: text

   FAIL  rebuilt      2 of 8 items passed, 1 s
           fail views/romblon_1g2_func_SS.lib: 28 entries differ from build/views_1g2/romblon_func_SS.lib: ...
           fail views/romblon_1g2_func_TT.lib: 20 entries differ from build/views_1g2/romblon_func_TT.lib: ...
           fail views/romblon_1g2_func_FF.lib: 13 entries differ from build/views_1g2/romblon_func_FF.lib: ...

and the same counts for the three early models. The LEF and the spare list were equal. Our own comparison of the files found the largest moved value 19.6 ps, in a clock to output table at SS.

``scripts/compare_builds.py`` against route-26's build folder found revision 1 equal in 28 of 28 files, and revision 2 and the derivative in 27 of 28, their synthesized netlist differing only in the build folder's name. The speed grade differed in 19 of 28 files. Its stage databases were equal up to ``5_route.odb``, the routed database before its hold ECO, and differed from ``5_3_hold.odb`` on.

Cause
-----

The two hold ECO logs agree line for line up to the west repair, with the same counts (108 buffers taken out, 65 put back, 137 hold buffers inserted). The fine-delay step then made the same 95 changes with the same slacks, but in another order and on buffers of other names: the buffer put back at ``pix_in_data[20]`` was ``west_hold_buffer9128`` in route-27 and ``west_hold_buffer9140`` in route-26. Cells inserted in another order lie in the database in another order, and detailed routing then gave other wires (13,066 violations after its first pass in route-26, 12,995 in route-27, both cleared).

The stage works through the registers and nets that ``west_port_paths`` in ``flow/scripts/load.tcl`` returns, and that procedure sorted them with ``lsort -unique`` on their handles. A handle spells the object's address, bytes from the lowest, and the address moves from run to run. Two runs of one ``openroad`` script that prints the first three instances of the speed grade's synthesized netlist gave

.. code-block:: text

   HANDLES _38708ebce8550000_p_odb__dbInst _b0708ebce8550000_p_odb__dbInst _28718ebce8550000_p_odb__dbInst
   HANDLES _3890bfcf4d560000_p_odb__dbInst _b090bfcf4d560000_p_odb__dbInst _2891bfcf4d560000_p_odb__dbInst

so a list sorted by handle takes another order wherever the moving bytes decide it. The tree stage also reads the list, for the west port clock branch, but sorts it by row first. Its databases were equal in both runs.

Mend
----

``west_port_paths`` returns both lists in the order of the names (commit f431a79). Only the speed grade's stages read them, since only its settings give the west port branch and margins, so the other levels' stages are unchanged. The speed grade's committed views are those of route-26, which no build can give again, so its ``rebuilt`` row stands in ``tb/pending`` until a clean ``make signoff`` passes.

Run route-28: two builds of the speed grade with the mend
---------------------------------------------------------

Two clones of commit f431a79, each with a build folder that held only the speed grade's synthesis from route-27 (its inputs did not change), ran ``make VARIANT=1g2 FLOW_THREADS=5 final`` side by side at the lowest priority. The changed ``load.tcl`` made both redo every stage from the floorplan on. ``scripts/compare_builds.py`` found the two builds' results equal: every stage database from placement to ``6_final.odb``, the final netlist, DEF and scan chains byte for byte, and the SPEF and GDS but for their time stamps. Their stage databases were also equal to route-26's and route-27's up to ``5_route.odb``, the tree stage's included, so the tree stage did not depend on the order.

The hold ECO made the same decisions as in route-26 and route-27 (108 buffers taken out, 65 put back, 137 hold buffers inserted, the same 95 fine-delay changes with the same slacks), now in the order of the register names, so the layout after it is a third one. Its final stage's report:

.. code-block:: text

   func       slow  setup WNS      9.7 ps  TNS        0.0 ps  hold WNS      7.2 ps  TNS        0.0 ps
   func       fast  setup WNS     52.6 ps  TNS        0.0 ps  hold WNS      4.9 ps  TNS        0.0 ps

``make VARIANT=1g2 update-views`` in one clone and ``make VARIANT=1g2 views`` in the other gave equal views (28 of 28 files agree), and the speed grade's committed Liberty models are now route-28's.

``signoff run signoff/romblon_1g2.toml`` on the first clone's build, with those views, ended in SIGNOFF PASS with 30 checks passed (``rebuilt`` 8 of 8, ``record`` 24 of 24; lock, frozen, antenna and levels not applicable). It ran at 12 threads, not the 3 of ``make signoff``, and our own scripts were not run on this build.

================================  ================  ================  ================
Item                              route-26          route-27          route-28
================================  ================  ================  ================
setup/func/SS                     +12.0 ps          +11.5 ps          +11.9 ps (``pix_in_valid``)
output_setup/func/SS              +8.5 ps           +6.6 ps           +8.2 ps (``pix_in_ready``)
hold/func/SS                      +5.8 ps           +6.2 ps           +6.3 ps (``pix_in_data[7]``)
hold/func/FF                      +4.8 ps           +3.7 ps           +4.9 ps (a scan link in lane 1)
Clock-pin slew at TT              51.6 ps           56.0 ps           52.3 ps
Routed cells                      62,961            62,961            62,961
================================  ================  ================  ================

The three layouts differ only in the order of the hold ECO's changes, and their slacks differ by up to 1.9 ps and their clock-pin slew by 4.4 ps. A new clean ``make signoff`` has not been run.
