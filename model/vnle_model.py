#!/usr/bin/env python3
# ======================================================================
# vnle_model.py  Reference model of the trainer, words to taps
# ======================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import front   # noqa: E402
import solver  # noqa: E402

LOADING_MIN = 64
LOADING_MASK = (1 << 22) - 1


def stored_loading(value):
    """LOADING as the register keeps it."""
    return max(LOADING_MIN, value & LOADING_MASK)


def train(words, stride, phase, seed, loading):
    """Taps of one burst; words[0] is the word before the burst word."""
    entries = front.entries_of(words, stride, phase, seed)
    result = solver.solve(front.entry_table(entries), stored_loading(loading))
    return {'entries': entries, 'taps': result['taps'], 'singular': result['singular'],
            'cycles': result['cycles']}


def tap_word(taps):
    word = 0
    for j, value in enumerate(taps):
        word |= (value & 0xFFF) << (12 * j)
    return word


def read_words(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split('//')[0].strip()
            if text:
                words.append(int(text, 16))
    return words


def main():
    parser = argparse.ArgumentParser(description='Trainer reference model')
    parser.add_argument('preamble', help='hex words, first the word before the burst word')
    parser.add_argument('--stride', type=int, default=1)
    parser.add_argument('--phase', type=int, default=1)
    parser.add_argument('--seed', type=lambda text: int(text, 0), default=0x7FFF)
    parser.add_argument('--loading', type=lambda text: int(text, 0), default=1024)
    args = parser.parse_args()
    result = train(read_words(args.preamble), args.stride, args.phase, args.seed, args.loading)
    if result['singular']:
        print('singular')
    else:
        print(' '.join(str(value) for value in result['taps']))
    print('solve cycles %d' % result['cycles'])
    return 0


if __name__ == '__main__':
    sys.exit(main())
