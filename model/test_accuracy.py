#!/usr/bin/env python3
import argparse
import sys

import numpy as np

import curves
import lane
import tables

# largest code error: all inputs, and inputs whose every channel code is DARK_LIMIT or more
LIMITS = {
    ("hlg_to_pq", 1000, False): (17, 1),
    ("hlg_to_pq", 2000, False): (22, 1),
    ("pq_to_hlg", 1000, False): (3, 1),
    ("pq_to_hlg", 1000, True): (3, 1),
}
DARK_LIMIT = 48


def test_pixels():
    codes = np.arange(4096)
    sets = [np.stack([codes] * 3, axis=1)]
    for channel in range(3):
        for other in (0, 512, 2048, 4095):
            pixels = np.full((4096, 3), other)
            pixels[:, channel] = codes
            sets.append(pixels)
    grid = np.linspace(0, 4095, 33).round().astype(int)
    sets.append(np.stack(np.meshgrid(grid, grid, grid), axis=-1).reshape(-1, 3))
    return np.concatenate(sets)


def main():
    parser = argparse.ArgumentParser(description="Compare the lane model with double-precision conversions.")
    parser.add_argument("--mantissa-width", type=int, action="append",
                        help="width to test (repeatable, default 14 to 18)")
    parser.add_argument("--perturb", metavar="TABLE:ADDRESS:DELTA",
                        help="add DELTA to one word of a table before the test (to see it fail)")
    arguments = parser.parse_args()

    widths = arguments.mantissa_width or [14, 15, 16, 17, 18]
    pixels = test_pixels()
    dark = pixels.min(axis=1) >= DARK_LIMIT
    failed = False
    print(f"{'conversion':12s} {'peak':>5s} {'narrow':>6s} {'width':>5s} {'all':>4s} {'limit':>5s} "
          f"{'>=48':>4s} {'limit':>5s}")
    for (conversion, peak, narrow), (limit_all, limit_bright) in LIMITS.items():
        images = tables.conversion_tables(conversion, narrow)
        if arguments.perturb:
            name, address, delta = arguments.perturb.split(":")
            images[name] = images[name].copy()
            images[name][int(address)] += int(delta)
        registers = tables.frame_registers(conversion, peak, narrow=narrow)
        exponent, rescale = curves.conversion_gain(conversion, peak)
        reference = np.round(curves.reference(conversion, pixels, exponent, rescale, narrow=narrow))
        for width in widths:
            output = lane.Lane(width).run(images, registers, pixels)
            error = np.abs(output - reference).max(axis=1)
            worst_all = int(error.max())
            worst_bright = int(error[dark].max())
            bad = worst_all > limit_all or worst_bright > limit_bright
            failed |= bad
            print(f"{conversion:12s} {peak:5d} {str(narrow):>6s} {width:5d} {worst_all:4d} {limit_all:5d} "
                  f"{worst_bright:4d} {limit_bright:5d}{'  FAIL' if bad else ''}")
            if bad:
                pixel = pixels[int(np.argmax(error))]
                print(f"  worst pixel {pixel.tolist()}: model {output[int(np.argmax(error))].tolist()}, "
                      f"reference {reference[int(np.argmax(error))].astype(int).tolist()}")
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
