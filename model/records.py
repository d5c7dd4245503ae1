from dataclasses import dataclass

from .domain import BANKS, DOMAINS

RECORD_WORDS = 20
RECORDS_PER_DOMAIN = 48
RECORDS_PER_SRAM = 24
SRAM_COUNT = 8
SRAM_ENTRIES = 512

SEED_WORDS = range(0, 4)
MASK_WORDS = range(4, 12)
GOLDEN_WORDS = range(12, 20)

_MASK32 = (1 << 32) - 1
_MASK64 = (1 << 64) - 1


@dataclass(frozen=True)
class Record:
    seeds: tuple
    masks: tuple
    golden: tuple

    def __post_init__(self):
        for name, width in (("seeds", 32), ("masks", 64), ("golden", 64)):
            values = getattr(self, name)
            if len(values) != BANKS or any(not 0 <= value < 1 << width for value in values):
                raise ValueError(f"{name} needs {BANKS} values of {width} bits")

    def words(self):
        seeds = [self.seeds[2 * w] | self.seeds[2 * w + 1] << 32 for w in range(4)]
        return seeds + list(self.masks) + list(self.golden)

    @classmethod
    def from_words(cls, words):
        if len(words) != RECORD_WORDS:
            raise ValueError(f"a record has {RECORD_WORDS} words")
        seeds = []
        for word in words[:4]:
            seeds += [word & _MASK32, word >> 32 & _MASK32]
        return cls(tuple(seeds), tuple(words[4:12]), tuple(words[12:20]))


def location(domain, record):
    """Record SRAM and first entry of a domain's record."""
    if not (0 <= domain < DOMAINS and 0 <= record < RECORDS_PER_DOMAIN):
        raise ValueError(f"no record {record} in domain {domain}")
    return 2 * domain + record // RECORDS_PER_SRAM, RECORD_WORDS * (record % RECORDS_PER_SRAM)


def sram_images(records):
    """Contents of the eight record SRAMs for a {(domain, record): Record} map, unused entries 0."""
    images = [[0] * SRAM_ENTRIES for _ in range(SRAM_COUNT)]
    for (domain, index), record in records.items():
        sram, base = location(domain, index)
        images[sram][base:base + RECORD_WORDS] = record.words()
    return images


def read_record(images, domain, record):
    sram, base = location(domain, record)
    return Record.from_words(images[sram][base:base + RECORD_WORDS])
