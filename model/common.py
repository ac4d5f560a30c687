# =============================================================================
# common.py
# Fixed-point helpers shared by the unit models
# =============================================================================

import numpy as np

VALID_NPRB = (1, 2, 3, 4, 5, 6, 8, 9, 10, 12, 15, 16, 18, 20, 24, 25, 27, 30,
              32, 36, 40, 45, 48, 50, 54, 60, 64, 72, 75, 80, 81, 90, 96, 100)

RADIX_SHIFT = {2: 1, 3: 2, 4: 2, 5: 3}

# Stepping A and its metal-only stepping B: range-detector bits, and whether
# an empty symbol of a transmitting subframe clears the descriptor bit active
STEPPINGS = {
    'a': {'detector_bits': 2, 'empty_gate': False},
    'b': {'detector_bits': 3, 'empty_gate': True},
}


def rshift_round(value, bits):
    """Round half up, then shift right arithmetically (numpy or int)."""
    if bits <= 0:
        return value
    return (value + (1 << (bits - 1))) >> bits


def sat16(value):
    return np.clip(value, -32768, 32767)


def dft_plan(n_prb):
    """Radix list for 12 * n_prb points: 4s, then 2, then 3s, then 5s."""
    if n_prb not in VALID_NPRB:
        return None
    size = 12 * n_prb
    twos = threes = fives = 0
    while size % 2 == 0:
        size //= 2
        twos += 1
    while size % 3 == 0:
        size //= 3
        threes += 1
    while size % 5 == 0:
        size //= 5
        fives += 1
    return [4] * (twos // 2) + [2] * (twos % 2) + [3] * threes + [5] * fives


def to_signed16(value):
    value = int(value) & 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def pack_sample(i_part, q_part):
    return ((int(i_part) & 0xFFFF) << 16) | (int(q_part) & 0xFFFF)


def unpack_sample(word):
    return to_signed16(word >> 16), to_signed16(word)


def samples_to_words(samples):
    """Pairs of samples into 64-bit buffer words, even sample in the low half."""
    samples = np.asarray(samples, dtype=np.int64)
    if len(samples) % 2:
        samples = np.vstack([samples, np.zeros((1, 2), dtype=np.int64)])
    words = []
    for index in range(0, len(samples), 2):
        low = pack_sample(*samples[index])
        high = pack_sample(*samples[index + 1])
        words.append((high << 32) | low)
    return words


def words_to_samples(words):
    out = np.zeros((2 * len(words), 2), dtype=np.int64)
    for index, word in enumerate(words):
        out[2 * index] = unpack_sample(word & 0xFFFFFFFF)
        out[2 * index + 1] = unpack_sample(word >> 32)
    return out
