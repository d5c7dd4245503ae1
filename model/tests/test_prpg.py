import numpy as np
import pytest

from model import gf2, prpg

PERIOD = 2**32 - 1
PERIOD_PRIMES = (3, 5, 17, 257, 65537)


def reciprocal(polynomial, degree):
    return int(format(polynomial, f"0{degree + 1}b")[::-1], 2)


def test_step_known_answers():
    assert prpg.step(0x00000001) == 0x80200003
    assert prpg.step(0x00000002) == 0x00000001
    assert prpg.step(0x80000000) == 0x40000000
    assert prpg.step(0) == 0


def test_step_follows_formula():
    rng = np.random.default_rng(11)
    for state in rng.integers(0, 2**32, size=200, dtype=np.uint64).tolist():
        bits = [state >> i & 1 for i in range(32)]
        following = [bits[(i + 1) % 32] ^ (bits[0] if i in (0, 1, 21) else 0) for i in range(32)]
        assert prpg.step(state) == sum(bit << i for i, bit in enumerate(following))


def test_maximal_period():
    matrix = gf2.matrix_of(prpg.step, 32)
    assert gf2.has_order(matrix, PERIOD, PERIOD_PRIMES)


def test_characteristic_polynomial():
    # the stated polynomial is that of the output recurrence, the matrix has its reciprocal
    matrix = gf2.matrix_of(prpg.step, 32)
    found = gf2.minimal_polynomial(matrix)
    assert found == 0x1C0000401
    assert found == reciprocal(prpg.POLYNOMIAL, 32)


def test_order_check_rejects_short_period():
    def short(state):
        return (state >> 1) ^ (0x80000003 if state & 1 else 0)

    assert not gf2.has_order(gf2.matrix_of(short, 32), PERIOD, PERIOD_PRIMES)
    with pytest.raises(ValueError):
        gf2.has_order(gf2.matrix_of(prpg.step, 32), PERIOD, (3, 5, 17, 257))


def test_phase_shifter_taps():
    for channel, taps in enumerate(prpg.TAPS):
        assert len(set(taps)) == 3, channel
    assert len({frozenset(taps) for taps in prpg.TAPS}) == 64


def test_phase_shifter_known_answer():
    # with only s_0 set, the channels that tap bit 0 once
    expected = sum(1 << channel for channel in (0, 12, 23, 32, 39, 53))
    assert prpg.phase_shift(1) == expected


def test_phase_shifter_array_matches_scalar():
    states = prpg.sequence(0xACE1ACE1, 300)
    bits = prpg.phase_shift_bits(states)
    for state, row in zip(states, bits):
        assert prpg.phase_shift(state) == sum(int(bit) << j for j, bit in enumerate(row))


def test_bank_sequences():
    seeds = [1, 2, 3, 0, 5, 6, 7, 0xFFFFFFFF]
    table = prpg.bank_sequences(seeds, 50)
    assert table.shape == (50, 8)
    for bank, seed in enumerate(seeds):
        assert table[:, bank].tolist() == prpg.sequence(seed, 50)
    assert prpg.advance(seeds[2], 49) == prpg.sequence(seeds[2], 50)[-1]
    assert not table[:, 3].any()
