import numpy as np

from model import gf2, misr

PERIOD = 2**64 - 1
PERIOD_PRIMES = (3, 5, 17, 257, 641, 65537, 6700417)


def test_step_known_answers():
    assert misr.step(0, 1) == 1
    assert misr.step(1 << 62) == 1 << 63
    assert misr.step(1 << 63) == 0x1B
    assert misr.step(1 << 63, 0x1B) == 0
    assert misr.step(0x8000000000000001, 1 << 63) == 0x8000000000000019


def test_step_follows_formula():
    rng = np.random.default_rng(5)
    for _ in range(200):
        state, value = (int(x) for x in rng.integers(0, 2**64, size=2, dtype=np.uint64))
        m = [state >> i & 1 for i in range(64)]
        u = [value >> i & 1 for i in range(64)]
        following = [m[63] ^ u[0]] + [m[i - 1] ^ u[i] ^ (m[63] if i in (1, 3, 4) else 0)
                                      for i in range(1, 64)]
        assert misr.step(state, value) == sum(bit << i for i, bit in enumerate(following))


def test_maximal_period():
    matrix = gf2.matrix_of(misr.step, 64)
    assert gf2.has_order(matrix, PERIOD, PERIOD_PRIMES)


def test_characteristic_polynomial():
    assert gf2.minimal_polynomial(gf2.matrix_of(misr.step, 64)) == misr.POLYNOMIAL


def test_order_check_rejects_reducible_polynomial():
    # x^64 + x^3 + x + 1 has the factor x + 1
    def reducible(state):
        shifted = (state << 1) & (2**64 - 1)
        return shifted ^ (0xB if state >> 63 else 0)

    assert not gf2.has_order(gf2.matrix_of(reducible, 64), PERIOD, PERIOD_PRIMES)


def test_single_error_never_cancels():
    rng = np.random.default_rng(9)
    inputs = [int(x) for x in rng.integers(0, 2**64, size=40, dtype=np.uint64)]
    clean = misr.compact(inputs)
    for position in range(len(inputs)):
        for bit in (0, 17, 63):
            corrupted = list(inputs)
            corrupted[position] ^= 1 << bit
            assert misr.compact(corrupted) != clean
