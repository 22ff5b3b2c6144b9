place-02: a placement region for the ring node
==============================================

The plan puts the ring node at the north edge centre. After place-01 the placer had put it in the middle band, under its north pins but about 40 um from the edge. We added an inclusive region of 800 um2 at the north edge centre for the instances under ``u_ring`` and ran the floorplan and global placement again.

Global placement stopped::

   [ERROR GPL-0305] RePlAce divergence detected.

Its log counted 7,382 um2 of fixed cells inside the region's box (the rows under the keep-outs of the lane 0 macros and the taps), so the region's utilization came out at -2.05% and its target density at -0.02, and the density solver diverged.

We removed the region. Timing does not need the node at the edge (the ring ports have 2.0 ns of budget each way, and every ring path had over 4 ns of slack in place-01), so the node stays where the placer puts it, and the plan's position is listed as not met.

Not tried: a region sized from the free area rather than the box, or a placement guide.
