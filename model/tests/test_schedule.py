import numpy as np
import pytest

from model import schedule
from model.schedule import (BAD_COUNT, BAD_ENTRY, LOG_OVERFLOW, OK, OVER_BUDGET, Entry,
                            Result, run_schedule, start_check, table_words)

LENGTHS = [16, 16, 16, 16]


def check(entries, budget=60, lengths=LENGTHS, count=None):
    table = table_words(entries)
    return start_check(table, len(entries) if count is None else count, budget, lengths)


def test_entry_words_known_answer():
    entry = Entry(domain=2, first_record=5, intervals=3, weight=7, patterns=100)
    assert entry.words() == (0x1C316, 100)
    assert Entry.from_words(0xFFFC1C316, 0xABCD0064) == entry


def test_result_word_known_answer():
    result = Result(fail=0x81, interval=5, domain=3, entry=100, last=True)
    assert result.word() == 0x00E4C581
    stopped = Result(0xFF, 2, 1, 7, last=True, stopped=True)
    assert stopped.word() == 0x018742FF
    assert Result.from_word(0x028742FF).timeout


def test_round_trips():
    rng = np.random.default_rng(4)
    for _ in range(200):
        d, first, intervals, weight, patterns = (int(x) for x in rng.integers(
            0, [4, 64, 64, 16, 65536]))
        entry = Entry(d, first, intervals, weight, patterns)
        assert Entry.from_words(*entry.words()) == entry
        fields = [int(x) for x in rng.integers(0, [256, 64, 4, 128, 2, 2, 2])]
        result = Result(*fields[:4], *(bool(x) for x in fields[4:]))
        assert Result.from_word(result.word()) == result
        assert result.word() >> 26 == 0
    with pytest.raises(ValueError):
        Entry(4, 0, 1, 0, 1).words()
    with pytest.raises(ValueError):
        Result(0x100, 0, 0, 0).word()


def test_start_accepts_limits():
    entries = [Entry(d % 4, 0, 48, 15, 65535) for d in range(5)] + [Entry(0, 47, 1, 0, 1)] * 15
    assert sum(entry.intervals for entry in entries) == 255
    assert check(entries + [Entry(1, 0, 1, 15, 1)], budget=15) == (OK, 0)
    assert check([Entry(0, 0, 1, 0, 1)] * 128) == (OK, 0)


def test_bad_count():
    assert check([]) == (BAD_COUNT, 0)
    assert check([Entry(0, 0, 1, 0, 1)] * 129) == (BAD_COUNT, 0)
    # the count wins over every fault in the entries
    assert check([Entry(0, 0, 0, 15, 1)] * 129, budget=0) == (BAD_COUNT, 0)


@pytest.mark.parametrize("bad", [
    Entry(0, 0, 0, 0, 1), Entry(0, 0, 49, 0, 1), Entry(0, 40, 9, 0, 1),
    Entry(0, 48, 1, 0, 1), Entry(0, 0, 1, 0, 0), Entry(3, 0, 1, 0, 1)])
def test_bad_entry(bad):
    good = Entry(1, 0, 4, 0, 1)
    assert check([good, good, bad, good], lengths=[16, 16, 16, 0]) == (BAD_ENTRY, 2)


def test_check_order():
    over = Entry(0, 0, 48, 12, 1)
    bad = Entry(1, 0, 0, 0, 1)
    good = Entry(2, 0, 48, 0, 1)
    # a bad field anywhere is reported before a weight over the budget
    assert check([over, good, bad], budget=10) == (BAD_ENTRY, 2)
    assert check([good, bad, over], budget=10) == (BAD_ENTRY, 1)
    assert check([good, over, over], budget=10) == (OVER_BUDGET, 1)
    assert check([Entry(1, 0, 0, 12, 1)], budget=10) == (BAD_ENTRY, 0)
    # a weight over the budget before the log overflow
    many = [good] * 5 + [over]
    assert check(many, budget=10) == (OVER_BUDGET, 5)
    assert check(many, budget=12) == (LOG_OVERFLOW, 5)
    assert check([good] * 6) == (LOG_OVERFLOW, 5)
    assert check([good] * 5 + [Entry(3, 0, 16, 0, 1)]) == (OK, 0)


def test_count_limits_the_entries_checked():
    table = table_words([Entry(0, 0, 1, 0, 1), Entry(0, 0, 0, 0, 0)])
    assert start_check(table, 1, 60, LENGTHS) == (OK, 0)
    assert start_check(table, 2, 60, LENGTHS) == (BAD_ENTRY, 1)


def starts(entries, durations, budget=60, **options):
    return run_schedule(entries, budget, durations, **options).starts


def test_budget_holds_back_a_start():
    entries = [Entry(0, 0, 1, 30, 1), Entry(1, 0, 1, 30, 1), Entry(2, 0, 1, 30, 1)]
    assert starts(entries, [100, 50, 100]) == [0, 1, 52]
    assert starts(entries, [100, 50, 100], budget=90) == [0, 1, 2]


def test_in_order_blocking():
    entries = [Entry(0, 0, 1, 40, 1), Entry(1, 0, 1, 30, 1), Entry(2, 0, 1, 10, 1)]
    timeline = run_schedule(entries, 60, [100, 100, 10])
    # entry 2 would fit beside entry 0 but waits behind entry 1
    assert timeline.starts == [0, 101, 102]
    assert timeline.ends == [100, 201, 112]


def test_one_entry_per_domain():
    entries = [Entry(0, 0, 1, 1, 1), Entry(0, 1, 1, 1, 1), Entry(1, 0, 1, 1, 1)]
    assert starts(entries, [30, 30, 30]) == [0, 31, 32]
    assert starts(entries, [30, 30, 30], release_gap=3, start_gap=2) == [0, 33, 35]


def test_weight_over_budget_refused():
    with pytest.raises(ValueError):
        run_schedule([Entry(0, 0, 1, 16, 1)], 15, [10])


def test_log_order():
    entries = [Entry(2, 0, 2, 0, 1), Entry(1, 0, 3, 0, 1), Entry(0, 0, 1, 0, 1)]
    timeline = run_schedule(entries, 60, [[5, 10], [4, 9, 30], [8]])
    order = [(time, result.entry, result.interval) for time, result in timeline.log]
    # entry 1 starts a cycle later, so three results meet at cycle 10, lower domain first
    assert order == [(5, 1, 0), (5, 0, 0), (10, 2, 0), (10, 1, 1), (10, 0, 1), (31, 1, 2)]
    assert [result.last for _, result in timeline.log] == [False, False, True, False, True, True]


def test_spread_results():
    assert schedule.result_offsets(4, 100) == [25, 50, 75, 100]
    with pytest.raises(ValueError):
        schedule.result_offsets(3, [5, 5, 9])


def test_stop():
    entries = [Entry(0, 0, 3, 0, 1), Entry(1, 0, 2, 0, 1), Entry(2, 0, 1, 0, 1),
               Entry(0, 3, 1, 0, 1)]
    timeline = run_schedule(entries, 60, [[10, 20, 30], [5, 20], [7], [9]], stop=21)
    words = [(time, result.entry, result.interval, result.last, result.stopped)
             for time, result in timeline.log]
    # entry 1's last result meets the stop and gets no stopped word, entry 3 never starts
    assert words == [(6, 1, 0, False, False), (9, 2, 0, True, False), (10, 0, 0, False, False),
                     (20, 0, 1, False, False), (21, 0, 2, True, True), (21, 1, 1, True, False)]
    assert timeline.starts == [0, 1, 2, None]
    assert timeline.log[4][1].fail == 0xFF


def test_timeout():
    entries = [Entry(0, 0, 3, 0, 1), Entry(1, 0, 1, 0, 1)]
    timeline = run_schedule(entries, 60, [[10, 20, 30], [40]], timeouts={0: 20, 1: 50})
    words = [(time, result.entry, result.interval, result.timeout) for time, result in timeline.log]
    # the result due in the timeout's cycle goes first, the timeout word follows
    assert words == [(10, 0, 0, False), (20, 0, 1, False), (21, 0, 2, True), (41, 1, 0, False)]
    assert timeline.ends[0] == 21
