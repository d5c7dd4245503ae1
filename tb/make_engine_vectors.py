#!/usr/bin/env python3
"""Writes the engine testbench's vectors from the reference model.

Each scenario is one entry of one domain and gives two files for $readmemh:
NAME_records.hex, the entry's records in load order (20 words of 64 bits
each), and NAME_settings.hex, the entry's settings, its faults and the fail
bits that the model expects for each interval.

The golden scenarios carry signatures that differ from the model's in one bit
of some banks. Taken in order they flip every bit of every bank at least once.
"""

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import Fault, Record, fail_bits, make_record, rule_seeds, run_entry, x_mask  # noqa: E402

COMMAND = "python3 tb/make_engine_vectors.py"
BANKS = 8
BANK_WIDTH = 64
MAX_FAULTS = 8
MAX_INTERVALS = 48

# settings layout, one 32-bit word a line
SETTINGS_WORDS = 5 + 3 * MAX_FAULTS + MAX_INTERVALS

SCENARIOS = {
    "workload": dict(domain=2, chain_length=32, patterns=4, intervals=8, first_record=4,
                     mask_density=4),
    "faults": dict(domain=0, chain_length=8, patterns=3, intervals=5, first_record=0,
                   mask_density=4, mask_channels={1: [200]},
                   faults=[(2, 70, 0), (4, 200, 5), (5, 400, 7), (7, 300, 7),
                           (9, 128, 3), (12, 5, 7), (14, 511, 2)]),
    "p1_l8": dict(domain=1, chain_length=8, patterns=1, intervals=12, first_record=20,
                  mask_density=3),
    "p3_l8": dict(domain=1, chain_length=8, patterns=3, intervals=8, first_record=0,
                  mask_density=4, zero_seeds={2: [5]}),
    "p2_l4": dict(domain=0, chain_length=4, patterns=2, intervals=2, first_record=30),
    "p1_l3": dict(domain=2, chain_length=3, patterns=1, intervals=16, first_record=32,
                  mask_density=4),
    "p1_l1": dict(domain=3, chain_length=1, patterns=1, intervals=48, first_record=0,
                  mask_density=4),
    "long_chain": dict(domain=0, chain_length=2100, patterns=2, intervals=1, first_record=47),
    "many_patterns": dict(domain=1, chain_length=1, patterns=260, intervals=1, first_record=0),
    "long_interval": dict(domain=2, chain_length=1, patterns=24577, intervals=1, first_record=10,
                          mask_density=4),
    "golden_a": dict(domain=0, chain_length=2, patterns=1, intervals=48, first_record=0,
                     mask_density=4, golden_flips=0),
    "golden_b": dict(domain=1, chain_length=1, patterns=2, intervals=48, first_record=0,
                     mask_density=4, golden_flips=48),
}

# a bank keeps its right golden signature in one interval of every FLIP_PERIOD
FLIP_PERIOD = 4


def random_masks(domain, density, extra, generator):
    """Eight bank masks with the X sources, about 2^-density of the other channels and extra."""
    masks = []
    for bank in range(BANKS):
        mask = x_mask(domain)
        if density:
            bits = (1 << BANK_WIDTH) - 1
            for _ in range(density):
                bits &= generator.getrandbits(BANK_WIDTH)
            mask |= bits
        masks.append(mask)
    for channel in extra:
        masks[channel // BANK_WIDTH] |= 1 << (channel % BANK_WIDTH)
    return masks


def is_x_source(domain, chain):
    return (37 * chain + domain) % 64 == 0


def spec_fails(scenario, masks):
    """Fail bits by the rule that a fault fails the bank and interval of its capture."""
    fails = [0] * scenario["intervals"]
    for capture, chain, flop in scenario.get("faults", ()):
        interval = capture // scenario["patterns"]
        bank, channel = divmod(chain, BANK_WIDTH)
        if masks[interval][bank] >> channel & 1:
            continue
        fails[interval] |= 1 << bank
    return fails


def flipped_bit(interval, bank):
    """Golden bit flipped in this bank and interval of the golden sequence, or None.

    Bank b is flipped in three intervals of every four, and its k-th flip takes
    bit 37k + 11b mod 64, so 64 flips of a bank reach all its bits.
    """
    if (interval + bank) % FLIP_PERIOD == FLIP_PERIOD - 1:
        return None
    flips = sum(1 for earlier in range(interval) if (earlier + bank) % FLIP_PERIOD != FLIP_PERIOD - 1)
    return (37 * flips + 11 * bank) % BANK_WIDTH


def flip_golden(record, interval):
    golden = list(record.golden)
    fails = 0
    for bank in range(BANKS):
        bit = flipped_bit(interval, bank)
        if bit is not None:
            golden[bank] ^= 1 << bit
            fails |= 1 << bank
    return Record(record.seeds, record.masks, tuple(golden)), fails


def build(name, scenario, seed):
    domain = scenario["domain"]
    length = scenario["chain_length"]
    patterns = scenario["patterns"]
    intervals = scenario["intervals"]
    first = scenario["first_record"]
    generator = random.Random(f"{seed}:{name}")

    seeds = []
    masks = []
    for interval in range(intervals):
        interval_seeds = list(rule_seeds(seed, domain, first + interval))
        for bank in scenario.get("zero_seeds", {}).get(interval, ()):
            interval_seeds[bank] = 0
        seeds.append(interval_seeds)
        extra = scenario.get("mask_channels", {}).get(interval, ())
        masks.append(random_masks(domain, scenario.get("mask_density", 0), extra, generator))

    records = [make_record(domain, length, patterns, seeds[i], masks[i]) for i in range(intervals)]
    flip_fails = None
    if "golden_flips" in scenario:
        flipped = [flip_golden(record, scenario["golden_flips"] + i) for i, record in enumerate(records)]
        records = [record for record, _ in flipped]
        flip_fails = [fails for _, fails in flipped]

    faults = scenario.get("faults", [])
    if len(faults) > MAX_FAULTS:
        raise ValueError(f"{name}: at most {MAX_FAULTS} faults")
    fails = [0] * intervals
    if faults:
        signatures = run_entry(domain, length, patterns, seeds, masks,
                               [Fault(*fault) for fault in faults], rng=1)
        fails = [fail_bits(signature, record.golden)
                 for signature, record in zip(signatures, records)]
        for capture, chain, flop in faults:
            if is_x_source(domain, chain):
                assert masks[capture // patterns][chain // BANK_WIDTH] >> (chain % BANK_WIDTH) & 1
        expected = spec_fails(scenario, masks)
        if fails != expected:
            raise AssertionError(f"{name}: model fails {fails} differ from the window rule {expected}")

    if flip_fails is not None:
        signatures = run_entry(domain, length, patterns, seeds, masks, rng=1)
        fails = [fail_bits(signature, record.golden) for signature, record in zip(signatures, records)]
        if fails != flip_fails:
            raise AssertionError(f"{name}: model fails {fails} differ from the flipped banks {flip_fails}")

    settings = [domain, length, patterns, intervals, len(faults)]
    for index in range(MAX_FAULTS):
        settings += list(faults[index]) if index < len(faults) else [0, 0, 0]
    settings += fails + [0] * (MAX_INTERVALS - intervals)
    assert len(settings) == SETTINGS_WORDS
    words = [word for record in records for word in record.words()]
    return words, settings, fails


def write(path, words, digits, content):
    lines = [f"// generated by {COMMAND}, do not edit", f"// {content}"]
    lines += [f"{word:0{digits}x}" for word in words]
    path.write_text("\n".join(lines) + "\n")


def main(argv=None):
    options = argparse.ArgumentParser(description=__doc__)
    options.add_argument("--out", type=Path, default=ROOT / "tb" / "vectors" / "engine")
    options.add_argument("--seed", type=int, default=1, help="integer seed of the seed rule")
    arguments = options.parse_args(argv)
    arguments.out.mkdir(parents=True, exist_ok=True)

    covered = {(bank, flipped_bit(interval, bank))
               for scenario in SCENARIOS.values() if "golden_flips" in scenario
               for interval in range(scenario["golden_flips"], scenario["golden_flips"] + scenario["intervals"])
               for bank in range(BANKS)}
    if not all((bank, bit) in covered for bank in range(BANKS) for bit in range(BANK_WIDTH)):
        raise AssertionError("the golden scenarios miss some bit of some bank")

    for name, scenario in SCENARIOS.items():
        words, settings, fails = build(name, scenario, arguments.seed)
        described = (f"domain {scenario['domain']}, chain length {scenario['chain_length']}, "
                     f"{scenario['patterns']} patterns, {scenario['intervals']} intervals "
                     f"from record {scenario['first_record']}")
        write(arguments.out / f"{name}_records.hex", words, 16,
              f"records in load order, {described}")
        write(arguments.out / f"{name}_settings.hex", settings, 8,
              "domain, chain length, patterns, intervals, fault count, "
              f"{MAX_FAULTS} faults (capture, chain, flop), fail bits of intervals 0 to 47")
        failing = ", ".join(f"{i}:{bits:02x}" for i, bits in enumerate(fails) if bits) or "none"
        print(f"{name}: {described}, failing intervals {failing}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
