#!/usr/bin/env python3
# ======================================================================
# check_accuracy.py  Model taps against a double-precision solve
# ======================================================================

import os
import random
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..', '..', 'model'))

import solver  # noqa: E402

LIMIT_LSB = 1


def float_taps(entries, loading):
    matrix = np.zeros((solver.N, solver.N))
    cross = np.zeros(solver.N)
    for (i, k), value in entries.items():
        if i == 18:
            cross[k] = value
        else:
            matrix[i, k] = matrix[k, i] = value
    matrix += loading * np.eye(solver.N)
    w = np.linalg.solve(matrix, cross)
    taps = np.clip(np.floor(w * 1024 + 0.5), -2048, 2047).astype(int)
    return taps, np.linalg.cond(matrix)


def main():
    worst = 0
    for seed in range(40):
        rng = random.Random(seed)
        if seed % 2:
            entries = solver.random_uniform_entries(rng)
        else:
            entries = solver.random_channel_entries(rng)
        loading = rng.choice([64, 1024, 65536])
        result = solver.solve(entries, loading)
        if result['singular']:
            print('seed %2d  loading %5d  singular' % (seed, loading))
            worst = LIMIT_LSB + 1
            continue
        taps, condition = float_taps(entries, loading)
        difference = int(np.abs(np.array(result['taps']) - taps).max())
        worst = max(worst, difference)
        print('seed %2d  loading %5d  condition %8.1f  largest difference %d LSB'
              % (seed, loading, condition, difference))
    print('largest difference %d LSB, limit %d' % (worst, LIMIT_LSB))
    return 0 if worst <= LIMIT_LSB else 1


if __name__ == '__main__':
    sys.exit(main())
