sdc-01: timing of the mbist mode with the BIST select free
==========================================================

Two questions about the sign-off modes were open after route-11. Does the sign-off timer clock the registers behind a clock gate whose enable (``mbist``) or test enable (``shift``) is held at 1, which OpenSTA does not? And is the launch from the BIST select timed anywhere, given that ``func`` held it at 0 and ``mbist`` at 1?

The sign-off timing logs of route-11 answer the first. Each mode and corner counts the clock sinks it timed, and every one of the 6,646 registers is clocked in every mode::

   func   SS  sink core_clk 6338, sink ring_clk 308, setup endpoints 14292
   mbist  SS  sink core_clk 6338, sink ring_clk 308, setup endpoints 14104
   shift  SS  sink core_clk 6646,                     setup endpoints 20697

A lane path is timed in each of the modes in question::

   mbist SS  setup +0.358942  u_lane1/u_encode_b/u_ram/u_macro/addr_in[5]  from u_mbist/large_address[5]$_SDFFE_PP0P_/QN
   shift FF  hold  +0.009571  u_lane1/u_apply_b/sum_21[19]$_DFF_P_/SI       from u_lane1/u_encode_r/position_23[4]$_DFF_P_/QN

So the constraints needed no change for the gated registers. The flow keeps freeing the BIST select and ``test_mode`` in its repair stages, because OpenSTA would leave those registers out of repair.

For the second, no path started at ``u_mbist/bist_active`` in either mode of route-11. The ``mbist`` constraints now leave the select free (commit 1cde91f). sdc-01 is ``signoff run --only timing,crossings`` on route-11's database with them:

==========================================  ===============  ===============
Figure, ``mbist``                           route-11         sdc-01
==========================================  ===============  ===============
Setup endpoints                             14,104           14,294
Worst setup slack, SS                       +32.6 ps         +32.6 ps
Worst hold slack, FF                        +7.0 ps          +7.0 ps
Paths from the BIST select, worst setup     none             +430 ps
==========================================  ===============  ===============

The worst path from the select ends at an observe flop of a lane 1 encode macro (+430 ps), and the path to that macro's write enable has +448 ps. The crossing check then found the BIST busy level, which the select drives into the ring's synchronizer, as an unlisted crossing in ``mbist``::

   fail unlisted/mbist: 1 crossings with no [[crossing]] entry: u_mbist.bist_active (core_clk) to u_ring.u_sync_bist_busy.first_stage (ring_clk)

It is a two-stage synchronizer like the other status levels and joined that entry. The crossing check then passed (10 of 10). The timed-endpoint and excepted-endpoint counts changed with the mode, so the recorded figures are written again at the closing run.
