#!/usr/bin/env python3
"""Error of the reference model against the exact correction, for the specification.

    python3 model/accuracy.py              random draws of r, and both tables exhaustively
    python3 model/accuracy.py --draws N    N random draws a set (default 200,000), seed 1
    python3 model/accuracy.py --search H   every bin with h = 1 to H, every N and every S
                                           with x from 0.5 to the saturation point
"""

import argparse
import math
import multiprocessing
import os
import random

from puc_model import RATE_MAX, exp2_mantissa, log2_fraction, rate, reciprocal

UNIT = 1 << 14

# r saturates once -ln(1 - x) reaches 0xFFFF units
X_SATURATION = 1.0 - math.exp(-RATE_MAX / UNIT)

BANDS = [(0.0, 0.5), (0.5, 0.9), (0.9, 0.95), (0.95, X_SATURATION)]


def exact_x(h, n, s):
    return h / n * math.exp(s / UNIT)


def rate_error(h, n, s):
    """Error of r in units of 2^-14 against -ln(1 - x) in double precision."""
    recip, k = reciprocal(n)
    x = exact_x(h, n, s)
    return abs(rate(h, recip, k, s) - UNIT * -math.log1p(-x)), x


def draw(generator, low=0.0):
    """A bin whose x = h/N * exp(S) is uniform from low to the saturation point."""
    while True:
        target = generator.uniform(low, X_SATURATION)
        n = generator.randint(1, 65535)
        if target * n < 1.0:
            continue
        h = generator.randint(1, min(65535, int(target * n)))
        s = round(UNIT * math.log(target * n / h))
        if 0 <= s <= 64 * RATE_MAX and exact_x(h, n, s) < X_SATURATION:
            return h, n, s


def search_chunk(task):
    """Worst error in each band at or above 0.5 for h, over N of one chunk and every S."""
    h, first, last = task
    worst = [(0.0, None) for _ in BANDS]
    for n in range(first, last):
        recip, k = reciprocal(n)
        s_low = max(0, math.ceil(UNIT * math.log(0.5 * n / h))) if 0.5 * n > h else 0
        s_high = min(64 * RATE_MAX, math.floor(UNIT * math.log(X_SATURATION * n / h)) + 1) if X_SATURATION * n > h else -1
        for s in range(s_low, s_high + 1):
            x = exact_x(h, n, s)
            if x < 0.5 or x >= X_SATURATION:
                continue
            error = abs(rate(h, recip, k, s) - UNIT * -math.log1p(-x))
            for index, (low, high) in enumerate(BANDS):
                if low <= x < high and error > worst[index][0]:
                    worst[index] = (error, (h, n, s, x))
    return worst


def search(largest_h, jobs):
    """Every bin with h = 1 to largest_h, every N and every S with x from 0.5 to saturation."""
    tasks = [(h, first, min(first + 512, 65536)) for h in range(1, largest_h + 1) for first in range(1, 65536, 512)]
    worst = [(0.0, None) for _ in BANDS]
    with multiprocessing.Pool(jobs) as pool:
        for chunk in pool.imap_unordered(search_chunk, tasks):
            for index, item in enumerate(chunk):
                if item[1] is not None and item[0] > worst[index][0]:
                    worst[index] = item
    print(f"r against -ln(1 - h/N * exp(S)), every bin with h 1 to {largest_h}, N 1 to 65535 "
          f"and x from 0.50 to {X_SATURATION:.5f}")
    for (low, high), (error, case) in zip(BANDS, worst):
        if case is not None:
            print(f"  x in [{low:.2f}, {high:.4f}): worst {error:.2f} units of 2^-14 (h %d N %d S %d x %.4f)" % case)


def table_errors():
    """Worst errors of both tables over every argument, in their output units."""
    exp_worst = 0.0
    for f in range(1 << 20):
        exact = 2.0 ** (f / (1 << 20)) * (1 << 23)
        exp_worst = max(exp_worst, abs(exp2_mantissa(f) - exact))
    log_seen = 0.0
    log_full = 0.0
    for fraction in range(1 << 23):
        value = log2_fraction(fraction)
        seen = fraction & ~7
        log_seen = max(log_seen, abs(value - math.log2(1 + seen / (1 << 23)) * (1 << 25)))
        log_full = max(log_full, abs(value - math.log2(1 + fraction / (1 << 23)) * (1 << 25)))
    return exp_worst, log_seen, log_full


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--draws", type=int, default=200000)
    parser.add_argument("--skip-tables", action="store_true")
    parser.add_argument("--search", type=int, default=0, metavar="H")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    if args.search:
        search(args.search, args.jobs)
        return

    # every band once from x uniform over the whole range, and the top band
    # again with every draw in it, where 1/(1 - x) magnifies the table errors
    generator = random.Random(1)
    for start in (0.0, BANDS[-1][0]):
        worst = [(0.0, None) for _ in BANDS]
        for _ in range(args.draws):
            h, n, s = draw(generator, start)
            error, x = rate_error(h, n, s)
            for index, (low, high) in enumerate(BANDS):
                if low <= x < high and error > worst[index][0]:
                    worst[index] = (error, (h, n, s, x))
        print(f"r against -ln(1 - h/N * exp(S)), {args.draws} draws of x uniform from {start:.2f} to {X_SATURATION:.5f}")
        for (low, high), (error, case) in zip(BANDS, worst):
            if case is not None:
                print(f"  x in [{low:.2f}, {high:.4f}): worst {error:.2f} units of 2^-14 (h %d N %d S %d x %.4f)" % case)

    points = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "accuracy_points.txt")
    print("listed bins (tests/cases/accuracy_points.txt)")
    with open(points) as listing:
        for line in listing:
            if line.startswith("#") or not line.strip():
                continue
            h, n, s = (int(field) for field in line.split())
            error, x = rate_error(h, n, s)
            print(f"  h {h} N {n} S {s} x {x:.4f}: {error:.2f} units of 2^-14")

    if not args.skip_tables:
        exp_worst, log_seen, log_full = table_errors()
        print(f"exp2 table: worst {exp_worst:.2f} units of 2^-23 over all 2^20 arguments")
        print(f"log2 table: worst {log_seen:.2f} units of 2^-25 against log2 of its argument "
              f"(three lowest fraction bits cleared), {log_full:.2f} against log2 of the full mantissa")


if __name__ == "__main__":
    main()
