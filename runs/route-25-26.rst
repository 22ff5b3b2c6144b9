Runs route-25 and route-26: the speed grade's west inputs on revision 2's netlist
===============================================================================

Cause
-----

Run route-24 left ``romblon_1g2`` failing ``slack``. At SS, 74 west pixel inputs missed setup by up to 28.7 ps, and at FF one scan link missed hold by 0.7 ps. We timed the worst west input at each corner on route-24's databases, with sign-off's parasitics and the func constraints:

===============================  ==========  ==========  ==========
``pix_in_data[58]``              setup SS    hold SS     hold FF
===============================  ==========  ==========  ==========
Slack                            -28.7 ps    +54.5 ps    +34.3 ps
Buffers from the pin             4 (three hold buffers and the input buffer)
===============================  ==========  ==========  ==========

Hold had room to spare, so the buffers were too many rather than the window too small. Two came from the tree stage's repair on estimated wires, where the west port registers read 337 ps at SS against a mean of 332 ps (log ``4_2_tree``). On extracted wires they are clocked about 60 ps before the reference register. The third came from the shift hold stage. The hold ECO only added cells, so it could not take them back. The scan link had +5.3 ps in the ECO's own timing, and routing every net again took 6 ps of it.

Fix
---

The hold ECO (``flow/scripts/hold_eco.tcl``) now settles the west inputs' buffers on extracted wires, in three steps.

1. Every west input with under 15 ps of setup (``WEST_PORT_SETUP_MARGIN``) loses its hold buffers one at a time, nearest the register first, until setup reaches 15 ps. A buffer is put back (same cell and place) if its removal leaves hold under 5 ps at either corner.
2. Every other path is repaired to 10 ps (``ECO_HOLD_MARGIN``, was 5), with the west nets left alone, and then the west paths to 5 ps with 5 ps of setup kept.
3. Each west input still under 15 ps of setup or hold gets up to three changes of drive or threshold on its path. Each change is the one that most raises the smaller of the two slacks.

Three trials came before that version:

* All hold buffers taken out before the repair: 211 out, west hold -44.1 ps. The repair of the other paths then stalled on the west endpoints it may not touch (two buffers, WNS unchanged). The west repair left five inputs below zero. Stopped before routing.
* Buffers put back with ``insert_buffer`` after ``global_route -start_incremental``: GRT-0703. The step now runs before incremental routing starts, so its changed nets carry no extracted wire until they are routed.
* A second extraction after routing, for the log, stopped the stage with a Tcl error after a clean route. It was removed, and the final stage's report gives the same figures.

Run route-25: the ECO on route-24's database
--------------------------------------------

Route-24's speed grade up to ``5_route``, with the new ECO run on it at 4 threads, then the final stage, then ``signoff run --only slack``. The stage's log:

.. code-block:: text

   west inputs as routed: worst setup -28.3 ps, worst hold 18.7 ps, 74 below zero
   west input hold buffers taken out: 108, put back: 65
   west inputs after taking hold buffers out: worst setup 4.0 ps, worst hold 5.0 ps, 0 below zero
   cells changed for fine delay: 93
   routing violations: 0

The final stage's report, on its own extraction:

.. code-block:: text

   func       slow  setup WNS      6.6 ps  TNS        0.0 ps  hold WNS     13.2 ps  TNS        0.0 ps
   func       fast  setup WNS     50.3 ps  TNS        0.0 ps  hold WNS      7.2 ps  TNS        0.0 ps

Sign-off's ``slack`` passed all 54 timing items, and the two pending rows failed only because nothing failed under them:

================================  ================  ================
Item                              route-24          route-25
================================  ================  ================
setup/func/SS                     -28.7 ps          +7.7 ps (``pix_in_valid``)
hold/func/SS                      +22.6 ps          +12.3 ps (``pix_in_data[5]``)
hold/func/FF                      -0.7 ps           +7.2 ps (a lane 1 path into the output buffer)
output_setup/func/SS              +5.5 ps           +5.7 ps (``pix_in_ready``)
================================  ================  ================

The pending rows were removed. Route-25 is a trial: its stages up to routing ran at 6 threads and the ECO at 4, and ``flow/settings/1g2.mk`` changed, so ``make`` rebuilds the speed grade from synthesis.

Run route-26: every level in a fresh clone
------------------------------------------

A fresh clone with an empty build folder, at 5 threads (``FLOW_THREADS=5``), with the stages of ``make signoff`` run as separate commands so that each level's ``signoff run`` could take ``--record``. Revision 2's synthesis, the derivative's flow and revision 1's flow up to routing ran at commit 36d36c0. Revision 1's shift hold ECO stopped there with a segmentation fault (below). It ran again at 6a182b0, and so did revision 2's flow. The speed grade was built from synthesis at a769ca3, and its hold ECO ran again at 8581682 and 42a6ba0. The views and ``signoff run --record`` of revision 1, revision 2 and the derivative ran at 8c2b8fc. Each of those commits changed only the shift hold ECO, the speed grade's hold ECO and settings, the documents or ``tb/pending``, so the other levels' stages were not redone.

Revision 1, revision 2 and the derivative ended in SIGNOFF PASS with 29 checks each, with lock, frozen, antenna, levels and record not applicable, and their figures equal route-24's. ``scripts/compare_builds.py`` against route-24's build folder found revision 1 equal in 28 of 28 files. Revision 2 and the derivative were equal in 27 of 28, and their synthesized netlist differed only in the ``src`` attributes, which name the build folder. The build is therefore repeatable at these three levels between 6 and 5 threads. Our own scripts passed at these levels: view read-back, pin check (revision 2), four-state reset check, scan shift and capture, target and floorplan checks, clock report and mode power.

The speed grade's first ECO, at a769ca3, repeated route-25's decisions exactly (the same log lines as above) and reached sign-off, where ``lvs`` failed:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 123 s
           fail opens: 62 of 62727 nets open: west_hold_net9164 (west_hold_buffer9165/Y on M1 at 2.628 102.834 um does not reach input414/A), ...

The buffers put back in the first step were made before incremental global routing started, so their nets had no guides, and the detailed router left them unrouted without a violation. Route-25 had the same opens, which its ``--only slack`` run could not see, so route-25's slacks were taken with those nets as bare pins. Marking the nets for incremental routing by taking a load off and putting it back (8581682) did not help. The stage stopped on its new check with the same 62 nets without a route. The stage now routes the whole block globally again, with the settings of the global route stage, after taking every wire out (42a6ba0). It stops if any net with two or more pins has no guide.

With that, the stage's second global route had no overflow, detailed routing ended with no violation, and the final stage's report read:

.. code-block:: text

   func       slow  setup WNS      9.3 ps  TNS        0.0 ps  hold WNS      6.6 ps  TNS        0.0 ps
   func       fast  setup WNS     53.1 ps  TNS        0.0 ps  hold WNS      4.8 ps  TNS        0.0 ps

``romblon_1g2`` ended in SIGNOFF PASS with 29 checks passed (lvs 7 of 7, slack 54 of 54, faults 12 of 12):

================================  ================  ================
Item                              route-24          route-26
================================  ================  ================
setup/func/SS                     -28.7 ps          +12.0 ps (``pix_in_valid``)
output_setup/func/SS              +5.5 ps           +8.5 ps (``pix_in_ready``)
hold/func/SS                      +22.6 ps          +5.8 ps (``pix_in_data[7]``)
hold/func/FF                      -0.7 ps           +4.8 ps (a scan link in lane 1)
Routed cells                      62,987            62,961
Clock-pin slew at TT              41.1 ps           51.6 ps
Static IR drop on VDD             1.39%             1.39%
Power                             110.7 mW          110.7 mW
================================  ================  ================

The scan link into ``u_lane1/u_gain/gain[1]`` had at least 10 ps in the ECO's timing before routing, so routing every net again moved it by 5.2 ps, about as in route-24. The clock-pin slew rose by 10.5 ps with the second global route, within the limit of 60 ps. We did not find out which clock nets it routed differently. The speed grade's views and ``runs/signoff.csv`` rows were taken from this run.

Also found
----------

A clean build stopped with a segmentation fault in revision 1's shift hold ECO. The stage read a slack inside the loop over a search's path ends, and that query frees the ends. The stage, and the hold ECO's own-buffer step, now take the ends' pins first. The hold ECO's own-buffer step was not exercised in route-24 or route-25, since no endpoint needed it, and it still calls ``insert_buffer`` after incremental routing has started, where route-25's trial met GRT-0703.
