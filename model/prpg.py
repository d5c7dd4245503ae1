import numpy as np

WIDTH = 32
CHANNELS = 64
FEEDBACK_TAPS = (0, 1, 21)
POLYNOMIAL = (1 << 32) | (1 << 22) | (1 << 2) | (1 << 1) | 1

# s_0 goes to bit 31 by the rotation and is added into bits 0, 1 and 21
_FEEDBACK = (1 << 31) | (1 << 21) | (1 << 1) | 1
_MASK = (1 << WIDTH) - 1


def step(state):
    state &= _MASK
    if state & 1:
        return (state >> 1) ^ _FEEDBACK
    return state >> 1


def advance(state, count):
    for _ in range(count):
        state = step(state)
    return state


def sequence(seed, count):
    states = []
    state = seed & _MASK
    for _ in range(count):
        states.append(state)
        state = (state >> 1) ^ _FEEDBACK if state & 1 else state >> 1
    return states


def bank_sequences(seeds, count):
    """States of every bank for shifts 0 to count-1, shape (count, banks)."""
    columns = [sequence(seed, count) for seed in seeds]
    return np.array(columns, dtype=np.uint32).reshape(len(seeds), count).T


def taps(channel):
    first = channel % 32
    half = channel // 32
    return first, (first + 9 + 2 * half) % 32, (first + 20 + 5 * half) % 32


TAPS = tuple(taps(channel) for channel in range(CHANNELS))
_TAP_INDEX = np.array(TAPS, dtype=np.intp)


def phase_shift(state):
    """The bank's 64 channel bits for one PRPG state, channel j in bit j."""
    value = 0
    for channel, (t0, t1, t2) in enumerate(TAPS):
        bit = (state >> t0 ^ state >> t1 ^ state >> t2) & 1
        value |= bit << channel
    return value


def phase_shift_bits(states):
    """Channel bits for an array of states, one more axis of 64 channels."""
    states = np.asarray(states, dtype=np.uint32)
    bits = ((states[..., None] >> np.arange(WIDTH, dtype=np.uint32)) & 1).astype(np.uint8)
    return bits[..., _TAP_INDEX[:, 0]] ^ bits[..., _TAP_INDEX[:, 1]] ^ bits[..., _TAP_INDEX[:, 2]]
