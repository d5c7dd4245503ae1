import numpy as np
import pytest

from model.records import Record, location, read_record, sram_images


def random_record(rng):
    return Record(tuple(int(x) for x in rng.integers(0, 2**32, size=8, dtype=np.uint64)),
                  tuple(int(x) for x in rng.integers(0, 2**64, size=8, dtype=np.uint64)),
                  tuple(int(x) for x in rng.integers(0, 2**64, size=8, dtype=np.uint64)))


def test_locations():
    assert location(0, 0) == (0, 0)
    assert location(0, 23) == (0, 460)
    assert location(0, 24) == (1, 0)
    assert location(1, 30) == (3, 120)
    assert location(3, 47) == (7, 460)
    with pytest.raises(ValueError):
        location(0, 48)
    with pytest.raises(ValueError):
        location(4, 0)


def test_every_record_has_its_own_words():
    used = set()
    for domain in range(4):
        for record in range(48):
            sram, base = location(domain, record)
            assert sram in (2 * domain, 2 * domain + 1)
            words = {(sram, base + w) for w in range(20)}
            assert not used & words
            assert base + 19 < 480
            used |= words
    assert len(used) == 8 * 480


def test_word_layout():
    record = Record(seeds=(0x11111111, 0x22222222, 3, 4, 5, 6, 7, 0xFFFFFFFF),
                    masks=tuple(1 << b for b in range(8)),
                    golden=tuple(0x1000 + b for b in range(8)))
    words = record.words()
    assert words[0] == 0x2222222211111111
    assert words[3] == 0xFFFFFFFF00000007
    assert words[4:12] == [1 << b for b in range(8)]
    assert words[12] == 0x1000 and words[19] == 0x1007


def test_round_trip():
    rng = np.random.default_rng(2)
    records = {(int(d), int(r)): random_record(rng)
               for d, r in zip(rng.integers(0, 4, size=30), rng.integers(0, 48, size=30))}
    images = sram_images(records)
    assert [len(image) for image in images] == [512] * 8
    for (domain, index), record in records.items():
        assert Record.from_words(record.words()) == record
        assert read_record(images, domain, index) == record
    assert all(image[480:] == [0] * 32 for image in images)


def test_field_widths_checked():
    with pytest.raises(ValueError):
        Record((1 << 32,) + (0,) * 7, (0,) * 8, (0,) * 8)
    with pytest.raises(ValueError):
        Record((0,) * 7, (0,) * 8, (0,) * 8)
