#!/usr/bin/env python3
# ======================================================================
# engine_ref.py  Reference bank images for the correlation engine bench
# ======================================================================
"""Writes history words and expected bank images for a run of bursts.

The cases are generated at run time from a seed and are not kept in the
repository. Terms, entries and the bank map follow the specification's
correlation engine section.
"""

import argparse
import pathlib
import random

WINDOWS = 256
BANKS = 8
BANK_WORDS = 32
BANK_MASK = (1 << 46) - 1
POISON = 0x155555555555


def scaled(a, b):
    return min((a * b) >> 3, 127)


def terms_of(samples, reference):
    x = samples
    terms = list(x)
    terms += [scaled(x[j], x[j]) for j in range(2, 7)]
    terms += [scaled(x[j], x[j + 1]) for j in range(2, 6)]
    terms.append(16 if reference else -16)
    return terms


def entries():
    for k in range(18):
        for i in range(k, 19):
            yield i, k


def base(k):
    if k <= 3:
        return 3 * k
    if k <= 11:
        return 9 + 2 * (k - 3)
    return 25 + (k - 11)


def window_word(samples, reference):
    word = 0
    for j, value in enumerate(samples):
        word |= (value & 0x3F) << (6 * j)
    return word | (reference << 54)


def make_burst(rng, kind):
    windows = []
    for n in range(WINDOWS):
        if kind == "negative":
            samples = [-32] * 9
            reference = 1
        elif kind == "extreme":
            samples = [rng.choice((-32, 31)) for _ in range(9)]
            reference = rng.getrandbits(1)
        elif kind == "quiet":
            samples = [rng.randint(-2, 2) for _ in range(9)]
            reference = n & 1
        else:
            samples = [rng.randint(-32, 31) for _ in range(9)]
            reference = rng.getrandbits(1)
        windows.append((samples, reference))
    return windows


def bank_image(windows):
    terms = [terms_of(s, r) for s, r in windows]
    image = [POISON] * (BANKS * BANK_WORDS)
    for i, k in entries():
        total = sum(t[i] * t[k] for t in terms)
        assert -(1 << 22) < total < (1 << 22)
        bank = (i + k) % BANKS
        address = base(k) + ((i - k) >> 3)
        slot = bank * BANK_WORDS + address
        assert image[slot] == POISON
        image[slot] = (total << 22) & BANK_MASK
    return image


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--bursts", type=int, default=6)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    kinds = ["random", "negative", "extreme", "quiet"]
    loadings = []
    for burst in range(args.bursts):
        kind = kinds[burst] if burst < len(kinds) else "random"
        windows = make_burst(rng, kind)
        with open(out / f"history_{burst}.hex", "w") as f:
            for samples, reference in windows:
                f.write(f"{window_word(samples, reference):016x}\n")
        with open(out / f"banks_{burst}.hex", "w") as f:
            for word in bank_image(windows):
                f.write(f"{word:012x}\n")
        loadings.append(rng.randint(64, (1 << 22) - 1))

    with open(out / "loading.hex", "w") as f:
        for value in loadings:
            f.write(f"{value:06x}\n")
    with open(out / "poison.hex", "w") as f:
        f.write(f"{POISON:012x}\n")


if __name__ == "__main__":
    main()
