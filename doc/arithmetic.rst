Arithmetic and tables
=====================

Each lane works on one pixel in linear light. Decode turns the three 12-bit codes into floats, the gain path turns the luminance into one gain per pixel, apply multiplies the three floats by it, and encode turns the products back into codes. The transfer functions live entirely in the tables, so the same hardware converts in either direction and the tables are loaded for the conversion in use. The tables and the frame registers are computed by the reference model in ``model/``, which the RTL matches bit for bit.

Internal float
--------------

We carry linear light as an unsigned float with a 6-bit biased exponent ``e`` and an M-bit fraction ``f`` (M = ``MANTISSA_WIDTH``, 14 to 18, planned 16). The leading one is hidden.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [M+5:M]
     - ``e``, bias 40
   * - [M-1:0]
     - ``f``

The value is (1 + f/2^M) x 2^(e-40) for ``e`` from 1 to 63, which covers 2^-39 up to just under 2^24. An exponent of 0 is zero, and the fraction of a zero is always 0. One is ``e`` = 40 with ``f`` = 0.

Every unit that produces a float handles its range the same way:

- the fraction is truncated, never rounded;
- a result below 2^-39 is flushed to zero;
- a result of 2^24 or more saturates to ``e`` = 63 with all fraction bits set.

Decoded light, the luminance and the encode input are relative to the peak of their curve (1.0 is 10000 cd/m2 for PQ and the nominal peak for HLG scene light). Nothing useful lies below 2^-34, because PQ code 1 is 2^-31.3 and HLG code 1 is 2^-25.6.

Tables
------

Every table is a list of straight segments. An entry holds the value at the start of its segment (the base) and the rise across it (the slope), and both fields together fill the macro word exactly. The table images therefore do not depend on M. Only the width of the interpolation fraction and the truncation after each read change with it. All fields are unsigned, so every curve must be rising (all four are).

Decode
~~~~~~

The decode table (256 x 34 bits, one copy per channel) is addressed by ``code[11:4]`` and interpolated by ``t = code[3:0]``. Each segment has its own scale so that the very dark segments keep their precision.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [33:29]
     - ``scale``
     - segment values are below 2^-scale
   * - [28:12]
     - ``base``
     - value at ``t`` = 0, unit 2^-(scale+17)
   * - [11:0]
     - ``slope``
     - rise per code, same unit

The unit computes ``A = base + slope * t`` exactly (18 bits). If ``A`` is zero the result is zero. Otherwise, with the leading one of ``A`` at bit ``p``, the float has ``e = 23 + p - scale`` and ``f`` holds the M bits below the leading one (truncated when ``p`` > M, zero-filled when ``p`` < M).

The model fits each segment on its 16 codes so that the largest error, measured in input codes, is smallest. Code 0 decodes to exactly zero in both curves.

Log2
~~~~

The log2 table (64 x 28 bits) gives log2(1 + x) for the fraction of the luminance. It is addressed by ``f[M-1:M-6]`` and interpolated by ``u = f[M-7:0]``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [27:12]
     - ``base``
     - log2 at the segment start, unit 2^-16
   * - [11:0]
     - ``slope``
     - rise across the whole segment, unit 2^-17

The result is a signed fixed-point logarithm with 17 fraction bits (24 bits in all)::

   log2Y = (e - 40) * 2^17 + 2 * base + floor(slope * u / 2^(M-6))

Exp2
~~~~

The frame exponent multiplies the logarithm (see EXPONENT below)::

   z = floor(log2Y * EXPONENT / 2^15)

``z`` is signed with 16 fraction bits (24 bits). Its integer part ``I = z >> 16`` (arithmetic shift) becomes the exponent of the gain. Its fraction addresses the exp2 table (64 x 28 bits) with ``z[15:10]`` and interpolates with ``z[9:0]``. The table gives 2^x - 1.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [27:12]
     - ``base``
     - 2^x - 1 at the segment start, unit 2^-16
   * - [11:0]
     - ``slope``
     - rise across the whole segment, unit 2^-17

The mantissa fraction is ``Q = 2 * base + floor(slope * z[9:0] / 2^10)``, limited to 2^17 - 1, so the exp2 result is (1 + Q/2^17) x 2^I.

Rescale and gain
~~~~~~~~~~~~~~~~

The exp2 result is multiplied by the rescale factor. With ``r`` the 18-bit RESCALE fraction and ``er`` its exponent::

   P = (2^17 + Q) * (2^18 + r)          (37 bits)
   c = P[36]
   gain.e = I + er + c
   gain.f = P[35+c-1 : 35+c-M]

The gain then goes through the same underflow and saturation as any float. The gain is zero when RESCALE is zero, and when the luminance is zero with the OOTF on, so black stays black for either sign of the exponent. With OPTIONS[0] set, ``Q`` and ``I`` are forced to zero, so the gain is the rescale factor alone (truncated to M fraction bits).

Apply
~~~~~

Each channel is multiplied by the gain::

   P = (2^M + f_channel) * (2^M + f_gain)
   c = P[2M+1]
   e = e_channel + e_gain - 40 + c
   f = P[M+c+M-1 : M+c]

A zero channel or a zero gain gives zero. Overflow saturates, which then encodes to the top code.

Encode
~~~~~~

The encode table (256 x 32 bits, one copy per channel) covers the 32 octaves below 1.0. The top four octaves have 16 segments each, the next twenty have 8, and the lowest eight have 4, because the code changes fastest near the top of both curves.

.. list-table::
   :header-rows: 1

   * - float exponent ``e``
     - octave
     - address
     - interpolation fraction
   * - 36 to 39
     - [1/16, 1)
     - ``{2'b11, e[1:0], f[M-1:M-4]}``
     - ``f[M-5:0]``
   * - 16 to 35
     - [2^-24, 1/16)
     - ``{(e-12)[4:0], f[M-1:M-3]}``
     - ``f[M-4:0]``
   * - 8 to 15
     - [2^-32, 2^-24)
     - ``{3'b000, e[2:0], f[M-1:M-2]}``
     - ``f[M-3:0]``

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [31:14]
     - ``base``
     - code at the segment start, unit 1/64 code
   * - [13:0]
     - ``slope``
     - rise across the whole segment, unit 1/128 code

With ``w`` the interpolation fraction shifted up to M bits, the code is::

   C = 2 * base + floor(slope * w / 2^M)
   code = min((C + 64) >> 7, 4095)

so the code is rounded half up and limited to 4095. A float of 1.0 or more (``e`` >= 40) gives 4095. A float below 2^-32 (``e`` < 8, zero included) gives 0. With OPTIONS[1] set, every code, these two included, is then limited to 256 to 3760.

Narrow-range output is produced by loading an encode table built for it (code = 256 + 3504 E'), and OPTIONS[1] keeps the extremes inside the legal range. The decode tables are built for full-range input.

Frame registers
---------------

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - format
   * - EXPONENT
     - 16
     - two's complement with 14 fraction bits, -2 to 2 - 2^-14
   * - RESCALE
     - 24
     - [23:18] exponent with bias 40 (0 is zero), [17:0] fraction, value (1 + f/2^18) x 2^(e-40)
   * - OPTIONS
     - 2
     - [0] OOTF off, [1] narrow-range output

The gain of a pixel is Y^EXPONENT x RESCALE, where Y is the BT.2020 luminance of the decoded light. The model rounds the register values to nearest.

.. list-table::
   :header-rows: 1

   * - conversion
     - EXPONENT
     - RESCALE
   * - HLG to PQ, display peak Lw
     - gamma - 1
     - Lw / 10000
   * - PQ to HLG, display peak Lw
     - 1/gamma - 1
     - (10000 / Lw)^(1/gamma)

Here gamma = 1.2 + 0.42 log10(Lw/1000) is the HLG system gamma of Recommendation ITU-R BT.2100 (HLG OOTF, black level 0). HLG to PQ applies the OOTF to scene light and expresses display light relative to 10000 cd/m2. PQ to HLG follows the conversion in Report ITU-R BT.2390: display light is taken relative to Lw and passed through the inverse OOTF. Components that end above 1.0 saturate in encode, and the luminance is taken before that limit. For 1000 cd/m2 the registers are 0x0CCD, 0x926666 (HLG to PQ) and 0xF555, 0xAAD01C (PQ to HLG).

Luminance
---------

The luminance uses 16-bit weights that sum to exactly 2^16:

.. list-table::
   :header-rows: 1

   * - channel
     - weight
     - value
   * - R
     - 17216
     - 0.26270
   * - G
     - 44434
     - 0.67801
   * - B
     - 3886
     - 0.05930

Each channel's mantissa (2^M + f, or 0 for a zero channel) is multiplied by its weight and the product is truncated by 12 bits. The three products are shifted right by the difference between the largest channel exponent ``emax`` and their own exponent (truncating), and added into ``S``. With the leading one of ``S`` at bit ``p``, the luminance has ``e = emax + p - M - 4`` and the M bits below the leading one as fraction. ``S`` = 0 gives a zero luminance.

Lane pipeline
-------------

The lane has 26 register ranks. Rank 0 is the head of the input buffer. The decode macros are addressed from it, so a decode read is sampled at the edge at which the beat enters rank 1. The sram wrappers register the read data once more, so a macro addressed from rank r delivers its word in the rank r+2 register. A multiply takes two ranks: the partial-product tree hands a carry-save pair to the rank that holds the carry-propagate adder, and only a short normalize or limit follows that adder. The decode interpolation (four partial products and the base) is the one rank with a small tree in front of its adder.

.. list-table::
   :header-rows: 1

   * - rank
     - unit
     - work
   * - 0
     - decode
     - table address ``code[11:4]`` from the input buffer head
   * - 1
     - decode
     - macro read
   * - 2
     - decode
     - read register
   * - 3
     - decode
     - ``base + slope * t``
   * - 4
     - decode
     - normalize to float
   * - 5
     - luminance
     - three weight products (carry-save), largest exponent
   * - 6
     - luminance
     - product adders, alignment distances
   * - 7
     - luminance
     - align and add
   * - 8
     - luminance
     - normalize; log2 table address
   * - 9
     - log2
     - macro read
   * - 10
     - log2
     - read register
   * - 11
     - log2
     - ``slope * u`` with base and exponent (carry-save)
   * - 12
     - log2
     - adder
   * - 13
     - exponent
     - ``log2Y * EXPONENT`` (carry-save)
   * - 14
     - exponent
     - adder; exp2 table address
   * - 15
     - exp2
     - macro read
   * - 16
     - exp2
     - read register
   * - 17
     - exp2
     - ``slope * u`` with base (carry-save)
   * - 18
     - exp2
     - adder, limit
   * - 19
     - rescale
     - mantissa product (carry-save), exponent sum, OOTF off
   * - 20
     - rescale
     - adder, normalize, saturate
   * - 21
     - apply
     - three mantissa products (carry-save), exponent sums
   * - 22
     - apply
     - adders, normalize, saturate; encode table address
   * - 23
     - encode
     - macro read
   * - 24
     - encode
     - read register
   * - 25
     - encode
     - ``slope * w`` with base and rounding (carry-save)
   * - 26
     - encode
     - adder, limit, narrow range; lane output

The decoded R, G and B wait in a delay line from rank 4 to rank 20, which is 16 ranks of 3 x (M + 6) bits. With the input and output port registers the latency is 28 cycles.

Table writes take the macro pins in the cycle in which the token is at the rank that addresses the table, and each active parameter copy loads at the edge that takes the tagged beat into the rank before the one that reads it:

.. list-table::
   :header-rows: 1

   * - package constant
     - rank
   * - ``DECODE_WRITE_RANK``
     - 0 (the edge at which the token enters rank 1)
   * - ``LOG2_WRITE_RANK``
     - 8
   * - ``EXP2_WRITE_RANK``
     - 14
   * - ``ENCODE_WRITE_RANK``
     - 22
   * - ``EXPONENT_LOAD_RANK``
     - 11
   * - ``RESCALE_LOAD_RANK``
     - 17
   * - ``GAIN_OPTIONS_LOAD_RANK``
     - 17
   * - ``ENCODE_OPTIONS_LOAD_RANK``
     - 24

Accuracy
--------

The model is compared with the same conversion in double precision, rounded to the nearest code. The inputs are every grey code, every code of each channel with the other two at 0, 512, 2048 and 4095, and a grid of 33 x 33 x 33 codes (89,185 pixels), at every ``MANTISSA_WIDTH`` from 14 to 18. ``model/test_accuracy.py`` fails when any figure below is exceeded.

.. list-table::
   :header-rows: 1

   * - conversion
     - largest code error, all inputs
     - largest code error, every channel code 48 or more
   * - HLG to PQ, 1000 cd/m2
     - 17
     - 1
   * - HLG to PQ, 2000 cd/m2
     - 22
     - 1
   * - PQ to HLG, 1000 cd/m2
     - 3
     - 1
   * - PQ to HLG, 1000 cd/m2, narrow range
     - 3
     - 1

The large errors come from the first three decode segments. Below code 48 a straight segment across 16 codes cannot follow the curve (HLG is a square law there), and a dark channel next to bright ones receives a large gain, so its error shows at PQ codes of around 60. Everywhere else the output is within one code of the correctly rounded result. The encode fit alone is within 0.37 code before rounding.

Test vectors
------------

``model/generate.py`` writes the table images, the frame registers, the input beats and the expected output beats of every case into ``tests/cases/<case>/`` (two frames of 8 lines of 32 beats each). It takes about 15 s and uses a fixed seed, so its output is the same on every run. The expected outputs are for ``MANTISSA_WIDTH`` 14, the width of the build. Other widths change a few codes (``--mantissa-width`` writes them).

.. list-table::
   :header-rows: 1

   * - case
     - tables
     - EXPONENT
     - RESCALE
     - OPTIONS
   * - ``hlg_to_pq``
     - HLG decode, PQ encode
     - 0x0CCD
     - 0x926666
     - 0
   * - ``hlg_to_pq_2000``
     - as ``hlg_to_pq``
     - 0x14E4
     - 0x966666
     - 0
   * - ``hlg_to_pq_ootf_off``
     - as ``hlg_to_pq``
     - 0x0CCD (not used)
     - 0x926666
     - 1
   * - ``pq_to_hlg``
     - PQ decode, HLG encode
     - 0xF555
     - 0xAAD01C
     - 0
   * - ``pq_to_hlg_narrow``
     - PQ decode, narrow-range HLG encode
     - 0xF555
     - 0xAAD01C
     - 2
   * - ``extremes_hlg_to_pq``
     - as ``hlg_to_pq``
     - 0x7FFF (just under +2)
     - 0xAC0000 (8.0)
     - 0
   * - ``extremes_pq_to_hlg``
     - as ``pq_to_hlg``, top encode word raised
     - 0x8000 (-2)
     - 0x500000 (2^-20)
     - 0

The pixels of ``hlg_to_pq`` and ``pq_to_hlg`` are picked so that they read every decode, log2 and exp2 entry and every encode entry that the conversion can reach. Some encode entries cannot be reached with the real frame registers, because HLG at 1000 cd/m2 never exceeds 0.1 of the PQ peak and because PQ to HLG raises every dark component. The extremes cases load the same images and read the rest, so every word of both image sets reaches an output in some case. The top encode word of ``extremes_pq_to_hlg`` is raised so that its segment ends at code 4097. Floats just under 1.0 then interpolate past 4095, which the fitted tables never do, so the limit shows in every channel. ``extremes_hlg_to_pq`` also holds pixels whose green weight product or exponent product lies just below a step of its kept bits, so that a wrong carry there changes an output code. The generator prints the count per table and exits with status 1 when an entry is left unread or when the extremes miss any of these conditions: codes 0 and 4095, one channel zero, zero luminance, gain saturation and both exponent signs.

.. list-table::
   :header-rows: 1

   * - case
     - decode
     - log2
     - exp2
     - encode
   * - ``hlg_to_pq``
     - 256
     - 64
     - 64
     - 199 (all 199 reachable)
   * - ``pq_to_hlg``
     - 256
     - 64
     - 64
     - 234 (all 234 reachable)
   * - ``extremes_hlg_to_pq``
     - 256
     - 64
     - 64
     - 223
   * - ``extremes_pq_to_hlg``
     - 256
     - 64
     - 64
     - 212
