#!/usr/bin/env python3
"""Contest blocks of the revision B threshold run, found by exhaustive search."""

import argparse
import sys

import numpy as np

SAMPLES_PER_CHIP = 16
CHIPS = 1023
BLOCK_SAMPLES = SAMPLES_PER_CHIP * CHIPS
BINS = 24
EXACT_BIN = 11
MARGINS = (0, 1, 2, 3)

# search ranges
LAGS = range(0, 9)
FAR_LAGS = np.arange(40 * SAMPLES_PER_CHIP, 900 * SAMPLES_PER_CHIP)
SHIFTS = range(2, 9)

# G2 output taps for PRN 1 to 32 (IS-GPS-200, Table 3-Ia)
G2_TAPS = (
    (2, 6), (3, 7), (4, 8), (5, 9), (1, 9), (2, 10), (1, 8), (2, 9),
    (3, 10), (2, 3), (3, 4), (5, 6), (6, 7), (7, 8), (8, 9), (9, 10),
    (1, 4), (2, 5), (3, 6), (4, 7), (5, 8), (6, 9), (1, 3), (4, 6),
    (5, 7), (6, 8), (7, 9), (8, 10), (1, 6), (2, 7), (3, 8), (4, 9),
)


def gold_code(prn):
    g1 = [1] * 11
    g2 = [1] * 11
    first, second = G2_TAPS[prn - 1]
    chips = []
    for _ in range(CHIPS):
        chips.append(g1[10] ^ g2[first] ^ g2[second])
        g1_in = g1[3] ^ g1[10]
        g2_in = g2[2] ^ g2[3] ^ g2[6] ^ g2[8] ^ g2[9] ^ g2[10]
        g1 = [0, g1_in] + g1[1:10]
        g2 = [0, g2_in] + g2[1:10]
    return 1 - 2 * np.array(chips, dtype=np.int64)


# Circular autocorrelation of the code at 16 samples a chip, in whole
# numbers: a lag of 16q + p samples overlaps chip lag q for 16 - p samples
# and chip lag q + 1 for p.
def sample_autocorrelation(code):
    chip_lags = np.array([int(np.dot(code, np.roll(code, -q))) for q in range(CHIPS + 1)])
    quotient, remainder = np.divmod(np.arange(BLOCK_SAMPLES), SAMPLES_PER_CHIP)
    return (SAMPLES_PER_CHIP - remainder) * chip_lags[quotient] + remainder * chip_lags[quotient + 1]


def threshold(held, margin):
    return held if margin == 0 else held + (held >> (margin + 2))


# Coarse powers of the row, one column per lag of B. With IF and Doppler at
# zero the carrier phase stays in sector 0, where cos is 2 and sin is 1.
def row_powers(correlation, lag, shift):
    powers = []
    for delay_bin in range(BINS):
        offset = SAMPLES_PER_CHIP * (delay_bin - EXACT_BIN)
        accumulated = 2 * correlation[(lag - offset) % BLOCK_SAMPLES] \
            + correlation[(FAR_LAGS - offset) % BLOCK_SAMPLES]
        in_phase = np.clip((2 * accumulated) >> shift, -32768, 32767)
        quadrature = np.clip(accumulated >> shift, -32768, 32767)
        powers.append(in_phase * in_phase + quadrature * quadrature)
    return np.array(powers)


# The tracker's row rule by rising delay. Returns the pair held when pair
# (11, 12) comes up, its sum, the sum of (11, 12) and the row's final pair.
def track_row(powers, margin):
    sums = powers[:-1] + powers[1:]
    held_delay = np.zeros(sums.shape[1], dtype=np.int64)
    held_sum = sums[0].copy()
    for delay in range(1, BINS - 1):
        if delay == EXACT_BIN:
            contest_delay = held_delay.copy()
            contest_sum = held_sum.copy()
        take = sums[delay] > threshold(held_sum, margin)
        held_delay = np.where(take, delay, held_delay)
        held_sum = np.where(take, sums[delay], held_sum)
    return contest_delay, contest_sum, sums[EXACT_BIN], held_delay


def search(prns):
    best = {}
    for prn in prns:
        correlation = sample_autocorrelation(gold_code(prn))
        for lag in LAGS:
            for shift in SHIFTS:
                powers = row_powers(correlation, lag, shift)
                for margin in MARGINS:
                    contest_delay, held, later, final_delay = track_row(powers, margin)
                    limit = threshold(held, margin)

                    # A margin that rounds to zero cannot tell a tie from one above.
                    decided = (contest_delay == EXACT_BIN - 1) & ((margin == 0) | (held >> (margin + 2) > 0))
                    hits = {
                        "at": decided & (later == limit) & (final_delay == EXACT_BIN - 1),
                        "above": decided & (later == limit + 1) & (final_delay == EXACT_BIN),
                    }

                    # strongest held sum, ties to the highest PRN, lags and shift
                    for case, mask in hits.items():
                        for index in np.nonzero(mask)[0]:
                            key = (int(held[index]), prn, lag, int(FAR_LAGS[index]), shift)
                            if key > best.get((margin, case), (-1,)):
                                best[(margin, case)] = key + (int(later[index]),)
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--prns", type=int, nargs="+", default=list(range(1, 33)),
                        help="PRNs to search (default 1 to 32)")
    arguments = parser.parse_args()

    best = search(arguments.prns)
    contests = [(margin, case) for margin in MARGINS for case in ("at", "above")]
    missing = [contest for contest in contests if contest not in best]
    for margin, case in missing:
        print(f"no block with the later pair {case} the threshold at margin {margin}", file=sys.stderr)
    if missing:
        return 1

    # sums for comparison with the run's log
    print(f"{'K':>2} {'case':>6} {'held':>11} {'threshold':>11} {'later':>11}", file=sys.stderr)
    for margin, case in contests:
        held, *_, later = best[(margin, case)]
        print(f"{margin:>2} {case:>6} {held:>11} {threshold(held, margin):>11} {later:>11}", file=sys.stderr)

    columns = {"margins": [], "prns": [], "lags": [], "far_lags": [], "shifts": []}
    for margin, case in contests:
        _, prn, lag, far_lag, shift, _ = best[(margin, case)]
        for name, value in zip(columns, (margin, prn, lag, far_lag, shift)):
            columns[name].append(value)
    for name, values in columns.items():
        print(f"    int {name} [{len(values)}] = '{{{', '.join(str(value) for value in values)}}};")
    return 0


if __name__ == "__main__":
    sys.exit(main())
