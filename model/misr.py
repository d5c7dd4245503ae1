WIDTH = 64
FEEDBACK_TAPS = (1, 3, 4)
POLYNOMIAL = (1 << 64) | (1 << 4) | (1 << 3) | (1 << 1) | 1

# m_63 returns to bit 0 by the shift and is added into bits 1, 3 and 4
_FEEDBACK = (1 << 4) | (1 << 3) | (1 << 1) | 1
_MASK = (1 << WIDTH) - 1


def step(state, value=0):
    shifted = (state << 1) & _MASK
    if state >> 63 & 1:
        shifted ^= _FEEDBACK
    return shifted ^ value


def compact(values, state=0):
    for value in values:
        state = step(state, value)
    return state
