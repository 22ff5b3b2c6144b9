import numpy as np

EXPONENT_BIAS = 40
EXPONENT_MAX = 63
ENCODE_LOW_EXPONENT = EXPONENT_BIAS - 32
LUMA_CONSTANTS = (17216, 44434, 3886)
LUMA_DROP = 12
CODE_MAX = 4095
NARROW_BLACK = 256
NARROW_WHITE = 3760

# Register and table fields
EXPONENT_FRACTION = 14
RESCALE_FRACTION = 18
LOG2_FRACTION = 17
PRODUCT_FRACTION = 16
DECODE_SCALE_SHIFT = 29
DECODE_BASE_SHIFT = 12
DECODE_BASE_BITS = 17
CURVE_BASE_SHIFT = 12
ENCODE_BASE_SHIFT = 14


def msb(values):
    """Position of the leading one (-1 for zero)."""
    values = np.asarray(values, dtype=np.int64)
    position = np.full(values.shape, -1, dtype=np.int64)
    for bit in range(63):
        position += (values >> bit) > 0
    return position


def signed(values, width):
    values = np.asarray(values, dtype=np.int64) & ((1 << width) - 1)
    return np.where(values >> (width - 1), values - (1 << width), values)


class Lane:
    """Bit-exact arithmetic of one pixel lane for a given MANTISSA_WIDTH."""

    def __init__(self, mantissa_width=16):
        if not 14 <= mantissa_width <= 18:
            raise ValueError("MANTISSA_WIDTH must be 14 to 18")
        self.width = mantissa_width
        self.mask = (1 << mantissa_width) - 1

    # FLOAT HELPERS

    def normalize(self, magnitude, exponent_at_msb):
        """Float of an unsigned integer whose leading one weighs 2**(exponent_at_msb - bias)."""
        position = msb(magnitude)
        drop = position - self.width
        fraction = np.where(drop >= 0,
                            magnitude >> np.maximum(drop, 0),
                            magnitude << np.maximum(-drop, 0)) & self.mask
        exponent = exponent_at_msb
        return self.limit(exponent, fraction, magnitude == 0)

    def limit(self, exponent, fraction, zero):
        """Flush underflow to zero and saturate overflow to the largest float."""
        exponent = np.asarray(exponent, dtype=np.int64)
        over = exponent > EXPONENT_MAX
        zero = zero | (exponent < 1)
        exponent = np.where(over, EXPONENT_MAX, exponent)
        fraction = np.where(over, self.mask, fraction)
        return np.where(zero, 0, exponent), np.where(zero, 0, fraction)

    def value(self, exponent, fraction):
        exponent = np.asarray(exponent, dtype=np.int64)
        return np.where(exponent > 0,
                        np.ldexp(1.0 + np.asarray(fraction) / (1 << self.width),
                                 (exponent - EXPONENT_BIAS).astype(int)), 0.0)

    # UNITS

    def decode(self, table, codes):
        word = np.asarray(table, dtype=np.int64)[codes >> 4]
        scale = word >> DECODE_SCALE_SHIFT
        base = (word >> DECODE_BASE_SHIFT) & ((1 << DECODE_BASE_BITS) - 1)
        slope = word & 0xFFF
        magnitude = base + slope * (codes & 15)
        position = msb(magnitude)
        return self.normalize(magnitude, EXPONENT_BIAS + position - scale - DECODE_BASE_BITS)

    def luma(self, channels):
        exponents = [channel[0] for channel in channels]
        top = np.maximum(np.maximum(exponents[0], exponents[1]), exponents[2])
        total = np.zeros_like(top)
        for (exponent, fraction), constant in zip(channels, LUMA_CONSTANTS):
            mantissa = np.where(exponent > 0, (1 << self.width) + fraction, 0)
            product = (mantissa * constant) >> LUMA_DROP
            total += product >> np.minimum(top - exponent, 63)
        position = msb(total)
        return self.normalize(total, top + position - self.width - 4)

    def log2(self, table, luminance):
        exponent, fraction = luminance
        index_shift = self.width - 6
        word = np.asarray(table, dtype=np.int64)[fraction >> index_shift]
        base = word >> CURVE_BASE_SHIFT
        slope = word & 0xFFF
        interpolated = 2 * base + ((slope * (fraction & ((1 << index_shift) - 1))) >> index_shift)
        return ((exponent - EXPONENT_BIAS) << LOG2_FRACTION) + interpolated

    def power(self, logarithm, exponent_register):
        product = logarithm * signed(exponent_register, 16)
        return product >> (LOG2_FRACTION + EXPONENT_FRACTION - PRODUCT_FRACTION)

    def exp2(self, table, power):
        integer = power >> PRODUCT_FRACTION
        fraction = power & 0xFFFF
        word = np.asarray(table, dtype=np.int64)[fraction >> 10]
        base = word >> CURVE_BASE_SHIFT
        slope = word & 0xFFF
        mantissa = 2 * base + ((slope * (fraction & 0x3FF)) >> 10)
        return integer, np.minimum(mantissa, (1 << 17) - 1)

    def rescale(self, integer, mantissa, rescale_register, luminance_zero, ootf_off):
        integer = np.where(ootf_off, 0, integer)
        mantissa = np.where(ootf_off, 0, mantissa)
        rescale_exponent = rescale_register >> RESCALE_FRACTION
        rescale_fraction = rescale_register & ((1 << RESCALE_FRACTION) - 1)
        product = ((1 << 17) + mantissa) * ((1 << RESCALE_FRACTION) + rescale_fraction)
        carry = product >> 36
        fraction = (product >> (35 + carry - self.width)) & self.mask
        zero = (rescale_exponent == 0) | (luminance_zero & ~ootf_off)
        return self.limit(integer + rescale_exponent + carry, fraction, zero)

    def apply(self, channel, gain):
        exponent, fraction = channel
        gain_exponent, gain_fraction = gain
        product = (((1 << self.width) + fraction) * ((1 << self.width) + gain_fraction))
        carry = product >> (2 * self.width + 1)
        result = (product >> (self.width + carry)) & self.mask
        zero = (exponent == 0) | (gain_exponent == 0)
        return self.limit(exponent + gain_exponent - EXPONENT_BIAS + carry, result, zero)

    def encode_address(self, exponent, fraction):
        """Table address and left-aligned interpolation fraction of an in-range float."""
        width = self.width
        top = exponent >= EXPONENT_BIAS - 4
        low = exponent < EXPONENT_BIAS - 24
        address = np.where(top, (12 << 4) | ((exponent & 3) << 4) | (fraction >> (width - 4)),
                           np.where(low, ((exponent & 7) << 2) | (fraction >> (width - 2)),
                                    (((exponent - 12) & 31) << 3) | (fraction >> (width - 3))))
        steps = np.where(top, 4, np.where(low, 2, 3))
        return address, (fraction << steps) & self.mask

    def encode(self, table, channel, narrow):
        exponent, fraction = channel
        address, position = self.encode_address(exponent, fraction)
        word = np.asarray(table, dtype=np.int64)[address]
        base = word >> ENCODE_BASE_SHIFT
        slope = word & 0x3FFF
        interpolated = 2 * base + ((slope * position) >> self.width)
        code = np.minimum((interpolated + 64) >> 7, CODE_MAX)
        code = np.where(exponent >= EXPONENT_BIAS, CODE_MAX, code)
        code = np.where(exponent < ENCODE_LOW_EXPONENT, 0, code)
        return np.where(narrow, np.clip(code, NARROW_BLACK, NARROW_WHITE), code)

    # WHOLE LANE

    def run(self, tables, registers, codes, trace=None):
        """Output codes (N, 3) for input codes (N, 3) with one parameter set."""
        codes = np.asarray(codes, dtype=np.int64)
        exponent_register, rescale_register, options = (int(value) for value in registers)
        ootf_off = bool(options & 1)
        narrow = bool(options & 2)
        channels = [self.decode(tables["decode"], codes[:, c]) for c in range(3)]
        luminance = self.luma(channels)
        logarithm = self.log2(tables["log2"], luminance)
        power = self.power(logarithm, exponent_register)
        integer, mantissa = self.exp2(tables["exp2"], power)
        gain = self.rescale(integer, mantissa, rescale_register, luminance[0] == 0, ootf_off)
        applied = [self.apply(channel, gain) for channel in channels]
        output = np.stack([self.encode(tables["encode"], channel, narrow) for channel in applied], axis=1)
        if trace is not None:
            trace.update(channels=channels, luminance=luminance, logarithm=logarithm, power=power,
                         exp2=(integer, mantissa), gain=gain, applied=applied)
        return output

    def entries_used(self, tables, registers, codes):
        """Table addresses whose words reach an output, -1 where none does."""
        codes = np.asarray(codes, dtype=np.int64)
        trace = {}
        self.run(tables, registers, codes, trace)
        exponent_register, rescale_register, options = (int(value) for value in registers)
        active = (trace["luminance"][0] > 0) & ~bool(options & 1) & ((rescale_register >> RESCALE_FRACTION) > 0)
        log2_address = trace["luminance"][1] >> (self.width - 6)
        exp2_address = (trace["power"] & 0xFFFF) >> 10
        encode = []
        for exponent, fraction in trace["applied"]:
            address, _ = self.encode_address(exponent, fraction)
            encode.append(np.where((exponent >= ENCODE_LOW_EXPONENT) & (exponent < EXPONENT_BIAS), address, -1))
        return {
            "decode": codes >> 4,
            "log2": np.where(active, log2_address, -1)[:, None],
            "exp2": np.where(active, exp2_address, -1)[:, None],
            "encode": np.stack(encode, axis=1),
        }
