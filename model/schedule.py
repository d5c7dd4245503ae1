from dataclasses import dataclass, field

MAX_ENTRIES = 128
MAX_INTERVALS = 48
LOG_WORDS = 256
TABLE_WORDS = 256

OK = 0x00
BAD_COUNT = 0x10
BAD_ENTRY = 0x11
OVER_BUDGET = 0x12
LOG_OVERFLOW = 0x13

STATUS_NAMES = {
    OK: "OK",
    BAD_COUNT: "BAD_COUNT",
    BAD_ENTRY: "BAD_ENTRY",
    OVER_BUDGET: "OVER_BUDGET",
    LOG_OVERFLOW: "LOG_OVERFLOW",
}

ALL_FAIL = 0xFF


def _field(word, low, width):
    return word >> low & ((1 << width) - 1)


def _put(value, low, width, name):
    if not 0 <= value < 1 << width:
        raise ValueError(f"{name} {value} does not fit in {width} bits")
    return value << low


@dataclass(frozen=True)
class Entry:
    domain: int
    first_record: int
    intervals: int
    weight: int
    patterns: int

    def words(self):
        low = (_put(self.domain, 0, 2, "domain")
               | _put(self.first_record, 2, 6, "first record")
               | _put(self.intervals, 8, 6, "intervals")
               | _put(self.weight, 14, 4, "weight"))
        return low, _put(self.patterns, 0, 16, "patterns")

    @classmethod
    def from_words(cls, low, high):
        return cls(domain=_field(low, 0, 2), first_record=_field(low, 2, 6),
                   intervals=_field(low, 8, 6), weight=_field(low, 14, 4),
                   patterns=_field(high, 0, 16))


@dataclass(frozen=True)
class Result:
    fail: int
    interval: int
    domain: int
    entry: int
    last: bool = False
    stopped: bool = False
    timeout: bool = False

    def word(self):
        return (_put(self.fail, 0, 8, "fail")
                | _put(self.interval, 8, 6, "interval")
                | _put(self.domain, 14, 2, "domain")
                | _put(self.entry, 16, 7, "entry")
                | int(self.last) << 23
                | int(self.stopped) << 24
                | int(self.timeout) << 25)

    @classmethod
    def from_word(cls, word):
        return cls(fail=_field(word, 0, 8), interval=_field(word, 8, 6),
                   domain=_field(word, 14, 2), entry=_field(word, 16, 7),
                   last=bool(word >> 23 & 1), stopped=bool(word >> 24 & 1),
                   timeout=bool(word >> 25 & 1))


def table_words(entries):
    words = []
    for entry in entries:
        words.extend(entry.words())
    return words


def entry_is_bad(entry, chain_lengths):
    return (entry.intervals == 0
            or entry.intervals > MAX_INTERVALS
            or entry.first_record + entry.intervals > MAX_INTERVALS
            or entry.patterns == 0
            or chain_lengths[entry.domain] == 0)


def start_check(table, count, budget, chain_lengths):
    """Status and argument of the START response for the schedule table words.

    Each check runs over every entry before the next check starts, so a bad
    field anywhere is reported ahead of a weight over the budget.
    """
    if count == 0 or count > MAX_ENTRIES:
        return BAD_COUNT, 0
    entries = [Entry.from_words(table[2 * e], table[2 * e + 1]) for e in range(count)]

    for number, entry in enumerate(entries):
        if entry_is_bad(entry, chain_lengths):
            return BAD_ENTRY, number

    for number, entry in enumerate(entries):
        if entry.weight > budget:
            return OVER_BUDGET, number

    total = 0
    for number, entry in enumerate(entries):
        total += entry.intervals
        if total > LOG_WORDS:
            return LOG_OVERFLOW, number
    return OK, 0


def result_offsets(intervals, duration):
    """Cycles from an entry's start to each of its results.

    duration is either the cycle of the last result, with the others spread
    evenly before it, or the list of offsets itself.
    """
    if isinstance(duration, int):
        offsets = [(interval + 1) * duration // intervals for interval in range(intervals)]
    else:
        offsets = list(duration)
    if len(offsets) != intervals or offsets[0] < 1 or any(
            later <= earlier for earlier, later in zip(offsets, offsets[1:])):
        raise ValueError("one strictly increasing positive offset for each interval")
    return offsets


@dataclass
class Timeline:
    starts: list
    ends: list
    log: list = field(default_factory=list)

    def words(self):
        return [result.word() for _, result in self.log]


def run_schedule(entries, budget, durations, start_gap=1, release_gap=1, stop=None,
                 timeouts=None, fails=None):
    """Start and end cycles of every entry and the result log in write order.

    An entry that ends at cycle t frees its domain and weight for starts at
    t + release_gap. Entries start in table order, at least start_gap cycles
    apart. With stop, no entry starts at or after that cycle, and every entry
    still running gets a stopped word then. timeouts maps an entry to the
    offset from its start at which its acknowledge timeout is reached, and
    fails[e][i] gives the fail bits of entry e's interval i (0 by default).
    """
    timeouts = timeouts or {}
    for number, entry in enumerate(entries):
        if entry.weight > budget:
            raise ValueError(f"entry {number} weight {entry.weight} over budget {budget}")

    starts = [None] * len(entries)
    ends = [None] * len(entries)
    events = []
    earliest = 0

    for number, entry in enumerate(entries):
        started = [f for f in range(number) if starts[f] is not None]
        candidates = sorted({earliest} | {ends[f] + release_gap for f in started
                                          if ends[f] + release_gap > earliest})
        start = None
        for cycle in candidates:
            running = [f for f in started if ends[f] + release_gap > cycle]
            if any(entries[f].domain == entry.domain for f in running):
                continue
            if sum(entries[f].weight for f in running) + entry.weight <= budget:
                start = cycle
                break
        if stop is not None and start >= stop:
            break

        offsets = result_offsets(entry.intervals, durations[number])
        times = [start + offset for offset in offsets]
        end_word = None
        if number in timeouts:
            cycle = start + timeouts[number]
            while cycle in times:
                cycle += 1
            if cycle < times[-1]:
                times = [time for time in times if time < cycle]
                end_word = (cycle, "timeout")
        if stop is not None and (end_word is None or end_word[0] > stop) and times[-1] > stop:
            times = [time for time in times if time <= stop]
            end_word = (stop, "stopped")

        for interval, time in enumerate(times):
            last = end_word is None and interval == entry.intervals - 1
            fail = fails[number][interval] if fails else 0
            events.append((time, entry.domain, Result(fail, interval, entry.domain, number, last)))
        if end_word is not None:
            time, cause = end_word
            result = Result(ALL_FAIL, len(times), entry.domain, number, last=True,
                            stopped=cause == "stopped", timeout=cause == "timeout")
            events.append((time, entry.domain, result))
            ends[number] = time
        else:
            ends[number] = times[-1]
        starts[number] = start
        earliest = start + start_gap

    events.sort(key=lambda event: (event[0], event[1]))
    return Timeline(starts, ends, [(time, result) for time, _, result in events])
