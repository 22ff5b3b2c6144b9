import math

import numpy as np

# PQ constants, Recommendation ITU-R BT.2100, Table 4
PQ_M1 = 2610 / 16384
PQ_M2 = 2523 / 4096 * 128
PQ_C1 = 3424 / 4096
PQ_C2 = 2413 / 4096 * 32
PQ_C3 = 2392 / 4096 * 32
PQ_PEAK = 10000.0

# HLG constants, Recommendation ITU-R BT.2100, Table 5
HLG_A = 0.17883277
HLG_B = 1 - 4 * HLG_A
HLG_C = 0.5 - HLG_A * math.log(4 * HLG_A)

# BT.2020 luminance weights
LUMA_WEIGHTS = (0.2627, 0.6780, 0.0593)

CODE_MAX = 4095
NARROW_BLACK = 256
NARROW_WHITE = 3760


def pq_eotf(signal):
    """Nonlinear PQ signal (0..1) to display light relative to 10000 cd/m2."""
    power = np.power(np.clip(signal, 0.0, 1.0), 1 / PQ_M2)
    return np.power(np.maximum(power - PQ_C1, 0.0) / (PQ_C2 - PQ_C3 * power), 1 / PQ_M1)


def pq_inverse_eotf(light):
    """Display light relative to 10000 cd/m2 to the nonlinear PQ signal."""
    power = np.power(np.clip(light, 0.0, 1.0), PQ_M1)
    return np.power((PQ_C1 + PQ_C2 * power) / (1 + PQ_C3 * power), PQ_M2)


def hlg_oetf(scene):
    """Scene light (0..1) to the nonlinear HLG signal."""
    scene = np.clip(np.asarray(scene, dtype=float), 0.0, 1.0)
    low = np.sqrt(3 * scene)
    high = HLG_A * np.log(np.maximum(12 * scene - HLG_B, 1e-300)) + HLG_C
    return np.where(scene <= 1 / 12, low, high)


def hlg_inverse_oetf(signal):
    """Nonlinear HLG signal (0..1) to scene light (0..1)."""
    signal = np.clip(np.asarray(signal, dtype=float), 0.0, 1.0)
    low = signal * signal / 3
    high = (np.exp((signal - HLG_C) / HLG_A) + HLG_B) / 12
    return np.where(signal <= 0.5, low, high)


def system_gamma(peak):
    """HLG system gamma for a display of the given peak luminance in cd/m2."""
    return 1.2 + 0.42 * math.log10(peak / 1000.0)


def conversion_gain(conversion, peak):
    """Exponent and rescale factor of the gain Y**exponent * rescale.

    hlg_to_pq applies the HLG OOTF for a display of the given peak and
    expresses the result relative to the PQ peak.  pq_to_hlg normalizes PQ
    display light to the HLG display peak and applies the inverse OOTF.
    """
    gamma = system_gamma(peak)
    if conversion == "hlg_to_pq":
        return gamma - 1.0, peak / PQ_PEAK
    if conversion == "pq_to_hlg":
        return 1.0 / gamma - 1.0, (PQ_PEAK / peak) ** (1.0 / gamma)
    raise ValueError(conversion)


def decode_curve(curve):
    return {"pq": pq_eotf, "hlg": hlg_inverse_oetf}[curve]


def encode_curve(curve):
    return {"pq": pq_inverse_eotf, "hlg": hlg_oetf}[curve]


def code_scale(narrow):
    """Offset and span of the output code for a signal of 0..1."""
    if narrow:
        return NARROW_BLACK, NARROW_WHITE - NARROW_BLACK
    return 0, CODE_MAX


def reference(conversion, codes, exponent, rescale, ootf_off=False, narrow=False):
    """Double-precision conversion of code triplets (N, 3) to output codes (N, 3), unrounded."""
    source, target = conversion.split("_to_")
    linear = decode_curve(source)(np.asarray(codes, dtype=float) / CODE_MAX)
    if ootf_off:
        gain = np.full(linear.shape[0], rescale)
    else:
        luminance = linear @ np.array(LUMA_WEIGHTS)
        with np.errstate(divide="ignore"):
            gain = np.where(luminance > 0, np.power(np.maximum(luminance, 1e-300), exponent) * rescale, 0.0)
    output = np.minimum(linear * gain[:, None], 1.0)
    offset, span = code_scale(narrow)
    return offset + span * encode_curve(target)(output)
