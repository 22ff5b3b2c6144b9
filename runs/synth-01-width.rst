synth-01 to synth-03: first synthesis and the mantissa width
============================================================

The first ORFS synthesis of the full RTL (all units, 16 macros) ran at the planned ``MANTISSA_WIDTH`` of 16, with the WC Liberty, ``SYNTH_ARGS = -noabc``, an empty adder map, ``SYNTH_HIERARCHICAL = 1`` and LVT, RVT and SLVT offered. Each synthesis took about 4 minutes.

From the cell-count report (``1_3_cell_count.txt``)::

   cells, all            66,925
   logic cells           63,510   (buffers 3,362, ties 53)
   registers              7,506
   SLVT share             45.1%

Two things followed.

* ABC's delay mapping put 45% of the cells into SLVT, against the specification's ceiling of 25%. We took SLVT out of the mapping (``ASAP7_USE_VT = LVT RVT``). The count did not move, and synthesis-only timing still had the datapath's worst stage at +363 ps, so SLVT is kept for later repair only.
* The count is 32% over the planned 48,000. A mantissa bit costs about 2,100 logic cells, so every accepted width is over the plan, and 14, the smallest, is the nearest. We set ``MANTISSA_WIDTH = 14`` in the RTL and regenerated the vectors at that width.

==========  =====  =============  ===========  ===========  =========  ==========  ==================
Run         Width  Vt offered     Cells        Logic cells  Registers  Area (um2)  LVT / RVT / SLVT
==========  =====  =============  ===========  ===========  =========  ==========  ==================
synth-01    16     LVT RVT SLVT   66,925       63,510       7,506      8,847       18.5 / 36.4 / 45.1
synth-02    16     LVT RVT        66,942       63,531       7,506      8,859       55.8 / 44.2 / 0
synth-03    14     LVT RVT        62,666       59,261       7,130      8,247       54.6 / 45.4 / 0
==========  =====  =============  ===========  ===========  =========  ==========  ==================

Per lane at width 16 the largest units were the gain path (6,861 logic cells), the luminance sum (about 5,450), the three encoders (about 2,010 each) and the three apply multipliers (1,719 each). The shared logic came to about 6,000.

Not checked here: the size check of the sign-off command (run later, on the placed design).
