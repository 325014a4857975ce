# ======================================================================
# front.py  Capture, terms and correlation entries, bit exact
# ======================================================================

WINDOWS = 256
TERMS = 18
SAMPLES_PER_WORD = 64
WORD_BITS = 384
REFERENCE_LEVEL = 16

# Entry e = 0..188, column by column, rows k..18 within a column
ENTRY_ORDER = [(i, k) for k in range(TERMS) for i in range(k, TERMS + 1)]


# ----------------------------------------------------------------------
# Samples and words
# ----------------------------------------------------------------------
def signed6(value):
    value &= 0x3F
    return value - 64 if value & 0x20 else value


def word_samples(word):
    return [signed6(word >> (6 * m)) for m in range(SAMPLES_PER_WORD)]


def pack_word(samples):
    word = 0
    for m, sample in enumerate(samples):
        word |= (sample & 0x3F) << (6 * m)
    return word


def effective_stride(stride):
    stride &= 0x3
    return 1 if stride == 0 else stride


def words_needed(stride):
    """Preamble words from the word before the burst word to the last one read."""
    return 255 * effective_stride(stride) + 3


# ----------------------------------------------------------------------
# Preamble reference
# ----------------------------------------------------------------------
def prbs_bits(seed, count):
    """Reference bits s(0) .. s(count-1); s(m) = SEED[m] for m < 15."""
    bits = [(seed >> m) & 1 for m in range(15)]
    while len(bits) < count:
        m = len(bits)
        bits.append(bits[m - 14] ^ bits[m - 15])
    return bits[:count]


def prbs_before(seed, count):
    """The count bits before symbol 0, oldest first, by running the register backwards."""
    bits = [(seed >> m) & 1 for m in range(15)]
    earlier = []
    # s(m - 15) = s(m) xor s(m - 14), applied at m = 14, 13, ...
    window = bits[:]
    for _ in range(count):
        bit = window[14] ^ window[0]
        window = [bit] + window[:14]
        earlier.append(bit)
    return earlier[::-1]


# ----------------------------------------------------------------------
# Windows and terms
# ----------------------------------------------------------------------
def window_centres(stride, phase):
    stride = effective_stride(stride)
    phase &= 0x3F
    return [SAMPLES_PER_WORD * stride * n + phase for n in range(WINDOWS)]


def windows(words, stride, phase):
    """Nine samples of each window; words[0] is the word before the burst word."""
    offset = SAMPLES_PER_WORD
    need = (max(window_centres(stride, phase)) + 5 + offset + SAMPLES_PER_WORD - 1) // SAMPLES_PER_WORD
    if len(words) < need:
        raise ValueError(f"preamble holds {len(words)} words, the windows need {need}")
    symbols = []
    for word in words[:need]:
        symbols.extend(word_samples(word))
    return [[symbols[offset + c + j] for j in range(-4, 5)] for c in window_centres(stride, phase)]


def quad(a, b):
    value = (a * b) >> 3
    return max(-128, min(127, value))


def terms_of(x, reference_bit):
    linear = list(x)
    squares = [quad(x[j], x[j]) for j in range(2, 7)]
    products = [quad(x[j], x[j + 1]) for j in range(2, 6)]
    reference = REFERENCE_LEVEL if reference_bit else -REFERENCE_LEVEL
    return linear + squares + products + [reference]


def history_word(x, reference_bit):
    word = 0
    for j, sample in enumerate(x):
        word |= (sample & 0x3F) << (6 * j)
    return word | (reference_bit & 1) << 54


def term_vectors(words, stride, phase, seed):
    centres = window_centres(stride, phase)
    reference = prbs_bits(seed & 0x7FFF, centres[-1] + 1)
    return [terms_of(x, reference[c]) for x, c in zip(windows(words, stride, phase), centres)]


# ----------------------------------------------------------------------
# Correlation entries
# ----------------------------------------------------------------------
def correlation(vectors):
    """E(i, k) for the 189 entries, in entry order."""
    entries = []
    for i, k in ENTRY_ORDER:
        entries.append(sum(t[i] * t[k] for t in vectors))
    return entries


def entries_of(words, stride, phase, seed):
    return correlation(term_vectors(words, stride, phase, seed))


def entry_table(entries):
    return dict(zip(ENTRY_ORDER, entries))
