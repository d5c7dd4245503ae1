from dataclasses import dataclass

import numpy as np

from . import prpg
from .domain import BANKS, CHAINS, Domain

_MASK64 = (1 << 64) - 1
_MISR_FEEDBACK = 0x1B


@dataclass(frozen=True)
class Fault:
    """Captured bit of chain and flop inverted in capture number capture of the entry."""

    capture: int
    chain: int
    flop: int


def window_of(interval, pattern):
    """Window compacting the unloads of this pattern, None for the entry's first."""
    if pattern > 0:
        return interval
    if interval > 0:
        return interval - 1
    return None


def interval_data(interval_seeds, chain_length, patterns, final_unload=False):
    """chan_out of every shift of one interval, shape (shifts, 512)."""
    shifts = (patterns + int(final_unload)) * chain_length
    states = prpg.bank_sequences(interval_seeds, shifts)
    return prpg.phase_shift_bits(states).reshape(shifts, CHAINS)


def channel_data(seeds, chain_length, patterns, limit=None):
    """chan_out of the first limit shifts of an entry, final unload included."""
    blocks = []
    total = 0
    for interval, interval_seeds in enumerate(seeds):
        if limit is not None and total >= limit:
            break
        block = interval_data(interval_seeds, chain_length, patterns, interval == len(seeds) - 1)
        blocks.append(block)
        total += len(block)
    return np.concatenate(blocks)[:limit]


def _pack(unloads, masks):
    words = np.packbits(unloads, axis=1, bitorder="little").view("<u8")
    return (words & ~masks).tolist()


# the MISR step is written out to save a call for every bank and shift
def _compact(signature, rows):
    for row in rows:
        for bank in range(BANKS):
            state = signature[bank]
            shifted = (state << 1) & _MASK64
            if state >> 63:
                shifted ^= _MISR_FEEDBACK
            signature[bank] = shifted ^ row[bank]


def run_entry(domain, chain_length, patterns, seeds, masks, faults=(), rng=None):
    """Signatures of every interval of one entry, eight banks each.

    seeds[i] and masks[i] hold the eight seeds and masks of interval i's record.
    """
    if len(seeds) != len(masks) or not seeds:
        raise ValueError("one seed and mask set for each interval")
    intervals = len(seeds)
    length = chain_length

    for fault in faults:
        if not (0 <= fault.capture < intervals * patterns and 0 <= fault.chain < CHAINS
                and 0 <= fault.flop < length):
            raise ValueError(f"fault outside the entry: {fault}")

    chains = Domain(domain, length, rng)
    mask_words = [np.array(interval_masks, dtype=np.uint64) for interval_masks in masks]
    signatures = [[0] * BANKS for _ in range(intervals)]

    capture = 0
    for interval in range(intervals):
        data = interval_data(seeds[interval], length, patterns, interval == intervals - 1)
        for pattern in range(patterns):
            shift = pattern * length
            unloads = chains.shift_pattern(data[shift:shift + length])
            window = window_of(interval, pattern)
            if window is not None:
                _compact(signatures[window], _pack(unloads, mask_words[window]))

            chains.capture()
            for fault in faults:
                if fault.capture == capture:
                    chains.invert(fault.chain, fault.flop)
            capture += 1

    unloads = chains.shift_pattern(data[patterns * length:])
    _compact(signatures[-1], _pack(unloads, mask_words[-1]))
    return signatures


def fail_bits(signature, golden):
    return sum(1 << bank for bank in range(BANKS) if signature[bank] != golden[bank])
