from .domain import BANKS, CHAINS, BANK_WIDTH, x_mask
from .engine import run_entry
from .records import Record, RECORDS_PER_DOMAIN

_MASK64 = (1 << 64) - 1


def _splitmix64(value):
    value = (value + 0x9E3779B97F4A7C15) & _MASK64
    value = ((value ^ value >> 30) * 0xBF58476D1CE4E5B9) & _MASK64
    value = ((value ^ value >> 27) * 0x94D049BB133111EB) & _MASK64
    return value ^ value >> 31


def rule_seed(seed, domain, record, bank):
    """Seed of one bank from the scenario's integer seed, never zero."""
    key = ((seed * 4 + domain) * 64 + record) * 8 + bank
    value = _splitmix64(key & _MASK64) & 0xFFFFFFFF
    return value or 1


def rule_seeds(seed, domain, record):
    return tuple(rule_seed(seed, domain, record, bank) for bank in range(BANKS))


def masks_for(domain, channels=()):
    """Eight bank masks covering the domain's X sources and the given channels."""
    masks = [x_mask(domain)] * BANKS
    for channel in channels:
        if not 0 <= channel < CHAINS:
            raise ValueError(f"no channel {channel}")
        masks[channel // BANK_WIDTH] |= 1 << (channel % BANK_WIDTH)
    return tuple(masks)


def make_record(domain, chain_length, patterns, seeds, masks):
    """Record of one interval with its golden signatures.

    A window holds only the responses captured in its own interval, so a
    record's signatures do not depend on the intervals around it.
    """
    if any(mask & x_mask(domain) == 0 for mask in masks):
        raise ValueError(f"masks must cover the X sources of domain {domain}")
    golden = run_entry(domain, chain_length, patterns, [seeds], [masks])[0]
    return Record(tuple(seeds), tuple(masks), tuple(golden))


def make_records(domain, chain_length, patterns, first_record, intervals, seed=0,
                 seeds=None, mask_channels=()):
    """Records first_record onwards for one entry.

    seeds, if given, holds eight seeds for each interval; otherwise they
    follow rule_seeds from the integer seed.
    """
    if first_record + intervals > RECORDS_PER_DOMAIN or intervals < 1:
        raise ValueError("records beyond the domain's 48")
    masks = masks_for(domain, mask_channels)
    records = []
    for interval in range(intervals):
        record = first_record + interval
        interval_seeds = seeds[interval] if seeds is not None else rule_seeds(seed, domain, record)
        records.append(make_record(domain, chain_length, patterns, interval_seeds, masks))
    return records
