import numpy as np

import curves
import lane

DECODE_SEGMENTS = 256
CURVE_SEGMENTS = 64
# octaves below 1.0 and steps per octave, from the top
ENCODE_LAYOUT = [(4, 16), (20, 8), (8, 4)]
SAMPLES = 257


def best_offset(residual, weight, low, high):
    """Offset b in [low, high] minimizing max(weight * |b - residual|) along the last axis."""
    lower = np.clip(residual.min(axis=-1), low[..., None].squeeze(-1), high)
    upper = np.clip(residual.max(axis=-1), low, high)
    for _ in range(60):
        middle = (lower + upper) / 2
        above = (weight * np.maximum(middle[..., None] - residual, 0)).max(axis=-1)
        below = (weight * np.maximum(residual - middle[..., None], 0)).max(axis=-1)
        raise_it = below > above
        lower = np.where(raise_it, middle, lower)
        upper = np.where(raise_it, upper, middle)
    return (lower + upper) / 2


def fit_lines(target, position, weight, base_step, base_max, slope_max, evaluate):
    """Integer (base, slope) per row, minimizing the weighted largest error.

    evaluate(base, slope) returns the value at every position exactly as the
    hardware computes it, so rounding of both fields is part of the search.
    """
    rows = target.shape[0]
    low = np.zeros(rows)
    high = np.full(rows, float(slope_max))

    def error(base, slope):
        return (weight * np.abs(evaluate(base, slope) - target)).max(axis=-1)

    def solve(slope):
        residual = target - slope[:, None] * position[None, :]
        offset = best_offset(residual, weight, np.zeros(rows), np.full(rows, base_step * base_max))
        best_base = np.zeros(rows, dtype=np.int64)
        best_error = np.full(rows, np.inf)
        for candidate in (np.floor(offset / base_step), np.ceil(offset / base_step)):
            candidate = np.clip(candidate, 0, base_max).astype(np.int64)
            value = error(candidate, slope.astype(np.int64))
            better = value < best_error
            best_base = np.where(better, candidate, best_base)
            best_error = np.where(better, value, best_error)
        return best_base, best_error

    # ternary search on the slope, then a local search for rounding effects
    while np.any(high - low > 2):
        first = np.floor(low + (high - low) / 3)
        second = np.ceil(high - (high - low) / 3)
        first_error = solve(first)[1]
        second_error = solve(second)[1]
        move_low = first_error > second_error
        low = np.where(move_low, first, low)
        high = np.where(move_low, high, second)
    centre = np.round((low + high) / 2)
    best = (np.zeros(rows, dtype=np.int64), np.zeros(rows, dtype=np.int64), np.full(rows, np.inf))
    for step in range(-4, 5):
        slope = np.clip(centre + step, 0, slope_max)
        base, value = solve(slope)
        better = value < best[2]
        best = (np.where(better, base, best[0]), np.where(better, slope.astype(np.int64), best[1]),
                np.where(better, value, best[2]))
    return best


def decode_table(curve):
    """256 words of {scale[33:29], base[28:12], slope[11:0]} for a decode curve."""
    function = curves.decode_curve(curve)
    codes = np.arange(DECODE_SEGMENTS)[:, None] * 16 + np.arange(16)[None, :]
    target = function(codes / curves.CODE_MAX)
    slope_per_code = (function((codes + 0.5) / curves.CODE_MAX) - function(np.maximum(codes - 0.5, 0) / curves.CODE_MAX))
    slope_per_code = slope_per_code / np.where(codes == 0, 0.5, 1.0)

    # finest scale that keeps base and slope inside their fields
    scale = np.zeros(DECODE_SEGMENTS, dtype=np.int64)
    for candidate in range(32):
        unit = 2.0 ** (candidate + lane.DECODE_BASE_BITS)
        fits = (target[:, 0] * unit <= 130000) & ((target[:, 15] - target[:, 0]) / 15 * unit <= 4000) \
            & (target[:, 15] * unit < 2 ** 18 - 4096)
        scale = np.where(fits, candidate, scale)
    unit = 2.0 ** (scale + lane.DECODE_BASE_BITS)
    scaled = target * unit[:, None]

    # error in input codes, with black held exactly at zero
    weight = 1.0 / np.maximum(slope_per_code * unit[:, None], 1e-12)
    weight[0, 0] = 1e9
    position = np.arange(16, dtype=float)
    base, slope, _ = fit_lines(scaled, position, weight, 1.0, (1 << 17) - 1, 4095,
                               lambda b, s: (b[:, None] + s[:, None] * position[None, :]).astype(float))
    return (scale << 29) | (base << 12) | slope


def interval_table(function, segments, base_units, slope_units, base_bits, slope_bits, limit=None):
    """Base and slope per segment of [0, 1) for a function in fixed point."""
    position = np.linspace(0.0, 1.0, SAMPLES)[:-1]
    position = np.append(position, 1.0 - 2.0 ** -13)
    x = (np.arange(segments)[:, None] + position[None, :]) / segments
    target = function(x) * slope_units
    weight = np.ones_like(target)

    def evaluate(base, slope):
        value = base[:, None] * (slope_units // base_units) + np.floor(slope[:, None] * position[None, :])
        if limit is not None:
            value = np.minimum(value, limit)
        return value

    base, slope, _ = fit_lines(target, position, weight, slope_units // base_units,
                               (1 << base_bits) - 1, (1 << slope_bits) - 1, evaluate)
    return base, slope


def log2_table():
    base, slope = interval_table(lambda x: np.log2(1.0 + x), CURVE_SEGMENTS, 1 << 16, 1 << 17, 16, 12)
    return (base << 12) | slope


def exp2_table():
    base, slope = interval_table(lambda x: np.exp2(x) - 1.0, CURVE_SEGMENTS, 1 << 16, 1 << 17, 16, 12,
                                 limit=(1 << 17) - 1)
    return (base << 12) | slope


def encode_segments():
    """Octave below 1.0 (0 is [0.5, 1)), steps in that octave and step of every encode address."""
    rows = []
    for octaves, steps in reversed(ENCODE_LAYOUT):
        first = sum(count for count, _ in ENCODE_LAYOUT[:ENCODE_LAYOUT.index((octaves, steps))])
        for octave in reversed(range(first, first + octaves)):
            rows.extend((octave, steps, step) for step in range(steps))
    return np.array(rows)


def encode_table(curve, narrow=False):
    """256 words of {base[31:14], slope[13:0]} over 32 octaves below 1.0."""
    function = curves.encode_curve(curve)
    offset, span = curves.code_scale(narrow)
    rows = encode_segments()
    position = np.linspace(0.0, 1.0, SAMPLES)[:-1]
    position = np.append(position, 1.0 - 2.0 ** -13)
    light = np.ldexp(1.0 + (rows[:, 2:3] + position[None, :]) / rows[:, 1:2], -(rows[:, 0:1] + 1))
    target = (offset + span * function(light)) * 128
    weight = np.ones_like(target)
    base, slope, _ = fit_lines(target, position, weight, 2, (1 << 18) - 1, (1 << 14) - 1,
                               lambda b, s: 2.0 * b[:, None] + np.floor(s[:, None] * position[None, :]))
    return (base << 14) | slope


def conversion_tables(conversion, narrow=False):
    source, target = conversion.split("_to_")
    return {
        "decode": decode_table(source),
        "log2": log2_table(),
        "exp2": exp2_table(),
        "encode": encode_table(target, narrow),
    }


def float_register(value):
    """RESCALE register: 6-bit biased exponent and 18-bit fraction, rounded to nearest."""
    if value <= 0:
        return 0
    mantissa, exponent = np.frexp(value)
    fraction = int(round((mantissa * 2 - 1) * (1 << lane.RESCALE_FRACTION)))
    exponent = int(exponent) - 1 + lane.EXPONENT_BIAS
    if fraction == 1 << lane.RESCALE_FRACTION:
        fraction = 0
        exponent += 1
    if exponent < 1:
        return 0
    if exponent > lane.EXPONENT_MAX:
        return (lane.EXPONENT_MAX << 18) | ((1 << 18) - 1)
    return (exponent << 18) | fraction


def exponent_register(value):
    """EXPONENT register: two's complement with 14 fraction bits."""
    code = int(round(value * (1 << lane.EXPONENT_FRACTION)))
    code = max(-(1 << 15), min((1 << 15) - 1, code))
    return code & 0xFFFF


def frame_registers(conversion, peak, ootf_off=False, narrow=False):
    exponent, rescale = curves.conversion_gain(conversion, peak)
    options = (1 if ootf_off else 0) | (2 if narrow else 0)
    return exponent_register(exponent), float_register(rescale), options
