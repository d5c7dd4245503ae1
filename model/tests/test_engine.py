import time

import numpy as np
import pytest

from model import domain as domain_model
from model import misr
from model.engine import Fault, channel_data, fail_bits, run_entry, window_of
from model.golden import make_record, make_records, masks_for, rule_seeds

from . import bitsim


def random_case(rng, length, patterns, intervals, extra_masks=3):
    domain = int(rng.integers(0, 4))
    seeds = [[int(s) for s in rng.integers(1, 2**32, size=8)] for _ in range(intervals)]
    masks = []
    for _ in range(intervals):
        channels = [int(c) for c in rng.integers(0, 512, size=extra_masks)]
        masks.append(list(masks_for(domain, channels)))
    return domain, seeds, masks


def test_x_sources():
    for domain, offset in enumerate((0, 19, 38, 57)):
        sources = domain_model.x_sources(domain)
        assert sources == tuple(64 * bank + offset for bank in range(8))
        assert domain_model.x_mask(domain) == 1 << offset


def test_shift_pattern_is_l_shifts():
    rng = np.random.default_rng(3)
    one = domain_model.Domain(0, 7, rng=4)
    block = domain_model.Domain(0, 7, rng=4)
    data = rng.integers(0, 2, size=(7, 512), dtype=np.uint8)
    unloads = [one.shift(row) for row in data]
    assert np.array_equal(np.array(unloads), block.shift_pattern(data))
    assert np.array_equal(one.chains, block.chains)
    assert np.array_equal(one.chains[:, 0], data[-1])
    assert np.array_equal(one.chains[:, -1], data[0])


def test_capture_known_answer():
    chains = np.zeros((512, 3), dtype=np.uint8)
    chains[6, 1] = 1
    chains[10, 0] = 1
    chains[20, 2] = 1
    response = domain_model.capture(chains, 0, np.random.default_rng(0))
    # each set bit reaches itself and chain c-1, and only chain 1 flop 0 sees v[6,1] & v[10,0]
    expected = {(6, 1), (5, 1), (10, 0), (9, 0), (20, 2), (19, 2), (1, 0)}
    found = {(int(c), int(q)) for c, q in zip(*np.nonzero(response)) if c % 64 != 0}
    assert found == expected


@pytest.mark.parametrize("length, patterns, intervals", [
    (1, 1, 1), (3, 1, 1), (2, 1, 3), (4, 3, 1), (3, 2, 3), (5, 3, 2)])
def test_matches_bit_simulation(length, patterns, intervals):
    rng = np.random.default_rng(length * 100 + patterns * 10 + intervals)
    domain, seeds, masks = random_case(rng, length, patterns, intervals)
    faults = [(int(rng.integers(0, patterns * intervals)), int(rng.integers(0, 512)),
               int(rng.integers(0, length))) for _ in range(2)]
    reference = bitsim.simulate(domain, length, patterns, seeds, masks, faults)
    signatures = run_entry(domain, length, patterns, seeds, masks,
                           [Fault(*fault) for fault in faults], rng=1)
    assert all(None not in interval for interval in reference)
    assert signatures == reference


def test_window_single_pattern_holds_the_response():
    # the only window is the final unload of the one captured response
    domain, length, seeds, masks = 2, 6, [list(range(1, 9))], [list(masks_for(2))]
    signatures = run_entry(domain, length, 1, seeds, masks, rng=0)

    loaded = channel_data(seeds, length, 1)[:length]
    chains = loaded[::-1].T.copy()
    response = domain_model.capture(chains, domain, np.random.default_rng(0))
    for bank in range(8):
        rows = []
        for shift in range(length):
            bits = response[64 * bank:64 * bank + 64, length - 1 - shift]
            rows.append(sum(int(bit) << j for j, bit in enumerate(bits)) & ~masks[0][bank])
        assert signatures[0][bank] == misr.compact(rows)
    assert bitsim.simulate(domain, length, 1, seeds, masks) == signatures


def test_window_rule():
    assert window_of(0, 0) is None
    assert window_of(0, 1) == 0
    assert window_of(1, 0) == 0
    assert window_of(3, 2) == 3


@pytest.mark.parametrize("patterns", [1, 3])
def test_fault_in_last_capture_fails_its_interval(patterns):
    rng = np.random.default_rng(patterns)
    domain, seeds, masks = random_case(rng, 5, patterns, 3, extra_masks=0)
    golden = run_entry(domain, 5, patterns, seeds, masks, rng=0)
    for interval in range(3):
        chain = 64 * interval + 33
        capture = interval * patterns + patterns - 1
        faulty = run_entry(domain, 5, patterns, seeds, masks, [Fault(capture, chain, 4)], rng=1)
        fails = [fail_bits(s, g) for s, g in zip(faulty, golden)]
        assert fails == [1 << (chain // 64) if i == interval else 0 for i in range(3)]


def test_random_faults_fail_exactly_one_bank():
    rng = np.random.default_rng(21)
    length, patterns, intervals = 4, 2, 3
    domain, seeds, masks = random_case(rng, length, patterns, intervals, extra_masks=20)
    golden = run_entry(domain, length, patterns, seeds, masks, rng=0)
    for _ in range(25):
        fault = Fault(int(rng.integers(0, patterns * intervals)), int(rng.integers(0, 512)),
                      int(rng.integers(0, length)))
        faulty = run_entry(domain, length, patterns, seeds, masks, [fault], rng=1)
        fails = [fail_bits(s, g) for s, g in zip(faulty, golden)]
        interval = fault.capture // patterns
        bank, channel = divmod(fault.chain, 64)
        masked = masks[interval][bank] >> channel & 1
        expected = 0 if masked else 1 << bank
        assert fails == [expected if i == interval else 0 for i in range(intervals)]


def test_masked_x_sources_do_not_change_signatures():
    rng = np.random.default_rng(8)
    domain, seeds, masks = random_case(rng, 4, 2, 2)
    first = run_entry(domain, 4, 2, seeds, masks, rng=1)
    assert all(run_entry(domain, 4, 2, seeds, masks, rng=seed) == first for seed in (2, 3, 4))
    assert None not in bitsim.simulate(domain, 2, 2, [seeds[0]], [masks[0]])[0]


def test_unmasked_x_source_changes_signatures():
    rng = np.random.default_rng(8)
    domain, seeds, masks = random_case(rng, 4, 2, 1)
    x_bank = 5
    masks[0][x_bank] &= ~domain_model.x_mask(domain)
    reference = bitsim.simulate(domain, 2, 2, seeds, masks)[0]
    assert [value is None for value in reference] == [bank == x_bank for bank in range(8)]
    first = run_entry(domain, 4, 2, seeds, masks, rng=1)
    second = run_entry(domain, 4, 2, seeds, masks, rng=2)
    assert [a != b for a, b in zip(first[0], second[0])] == [bank == x_bank for bank in range(8)]


def test_first_unload_is_discarded():
    # unknown chain contents before the test never reach a signature
    rng = np.random.default_rng(13)
    domain, seeds, masks = random_case(rng, 3, 2, 2)
    assert None not in sum(bitsim.simulate(domain, 3, 2, seeds, masks), [])
    first = run_entry(domain, 3, 2, seeds, masks, rng=5)
    assert run_entry(domain, 3, 2, seeds, masks, rng=6) == first


def test_records_do_not_depend_on_neighbours():
    records = make_records(3, 8, 3, 10, 4, seed=77, mask_channels=(1, 200))
    assert [record.seeds for record in records] == [rule_seeds(77, 3, r) for r in range(10, 14)]
    together = run_entry(3, 8, 3, [r.seeds for r in records], [r.masks for r in records], rng=9)
    assert together == [list(record.golden) for record in records]


def test_golden_needs_x_masks():
    with pytest.raises(ValueError):
        make_record(1, 4, 1, list(range(1, 9)), [0] * 8)


def test_fault_outside_entry_refused():
    with pytest.raises(ValueError):
        run_entry(0, 4, 2, [list(range(1, 9))], [list(masks_for(0))], [Fault(2, 0, 0)])


def test_speed():
    rng = np.random.default_rng(1)
    domain, seeds, masks = random_case(rng, 64, 60, 5)
    begin = time.perf_counter()
    run_entry(domain, 64, 60, seeds, masks, rng=0)
    assert time.perf_counter() - begin < 5.0


def test_pinned_signatures():
    # domain 0, L = 4, P = 2, seeds 1 to 8, X sources masked; agreed with the bit simulation
    record = make_record(0, 4, 2, tuple(range(1, 9)), masks_for(0))
    assert record.golden == (0xC538C08844F6C1AF, 0xAFC3F0EFA3C6EF2B, 0xAF5F786118E2D0CD,
                             0x3907FE77D16E9165, 0x213C1A61D32B7829, 0x1D4F5E2EC4576BD7,
                             0xC2D0F23E39C0781A, 0x2EDDF31FFAED8E76)
