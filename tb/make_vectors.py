#!/usr/bin/env python3
"""Writes tb/vectors/NAME.hex for the top-level testbench from the reference model.

Run from anywhere: python3 tb/make_vectors.py [--out DIR] [NAME ...]
"""

import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import schedule  # noqa: E402
from model.domain import x_sources  # noqa: E402
from model.vectors import START_OPCODE, build  # noqa: E402

MAGIC = 0x4C42_5645_0000_0001
END_MARK = 0x454E44
COMMAND = "python3 tb/make_vectors.py"


def entry(domain, first, intervals, patterns, weight, **more):
    return dict(domain=domain, first_record=first, intervals=intervals, patterns=patterns,
                weight=weight, **more)


def fault(capture, chain, flop):
    return {"capture": capture, "chain": chain, "flop": flop}


SCENARIOS = {}

# every domain runs all 48 records, so each crosses from its first record SRAM
# to its second; budget 20 holds the fourth long entry back until one ends
SCENARIOS["workload"] = {
    "seed": 11, "budget": 20, "chain_length": [16, 12, 20, 8],
    "entries": [
        entry(0, 0, 48, 2, 6),
        entry(1, 0, 48, 2, 6, mask=[5, 300]),
        entry(2, 0, 48, 2, 5),
        entry(3, 0, 48, 3, 6),
        entry(1, 8, 8, 2, 4, mask=[5, 300]),
        entry(2, 0, 6, 2, 5),
        entry(0, 20, 8, 2, 7),
        entry(3, 40, 8, 3, 3),
    ],
}

SCENARIOS["alarm"] = {
    "seed": 21, "chain_length": [48, 48, 48, 48],
    "entries": [entry(d, 0, 3, 2, 5) for d in range(4)],
}

SCENARIOS["alarm_start"] = {
    "seed": 22, "chain_length": [48, 48, 48, 48],
    "entries": [entry(0, 3, 1, 1, 5), entry(2, 3, 1, 1, 5)],
}

SCENARIOS["reset_short"] = {
    "seed": 31, "chain_length": [8, 0, 0, 0],
    "entries": [entry(0, 0, 3, 2, 5)],
}

SCENARIOS["reset_all"] = {
    "seed": 32, "chain_length": [8, 10, 12, 9],
    "entries": [entry(d, 0, 2, 2, 5) for d in range(4)],
}

# the second entry waits on the budget while refusals are tried
SCENARIOS["packets"] = {
    "seed": 41, "budget": 15, "chain_length": [16, 8, 0, 0],
    "entries": [entry(0, 0, 6, 4, 10), entry(1, 0, 2, 2, 8)],
}

# Domain 2's chain length is odd, so that its load requests also pause for odd
# numbers of cycles. Its last two entries cross from record SRAM 4 to 5, and then
# start in SRAM 4 again.
X2 = x_sources(2)
SCENARIOS["faults"] = {
    "seed": 51, "chain_length": [10, 12, 13, 8],
    "entries": [
        entry(2, 0, 1, 1, 4, faults=[fault(0, 200, 5)]),
        entry(2, 1, 3, 3, 4, faults=[fault(3, 130, 2), fault(5, 400, 11), fault(8, 3, 0)]),
        entry(2, 4, 2, 1, 4, faults=[fault(1, 100, 0)]),
        entry(2, 6, 2, 2, 4, mask=[77],
              faults=[fault(0, 10, 3), fault(1, X2[3], 4), fault(2, 77, 6), fault(3, 500, 7)]),
        entry(0, 0, 2, 2, 4),
        entry(1, 0, 2, 1, 4),
        entry(3, 0, 3, 2, 4, mask=[1, 2, 3]),
        entry(2, 22, 4, 1, 4),
        entry(2, 8, 2, 2, 4),
    ],
}

SCENARIOS["refusal_good"] = {
    "seed": 61, "chain_length": [8, 8, 8, 8],
    "entries": [entry(0, 0, 1, 2, 3), entry(2, 0, 2, 1, 3)],
}

SCENARIOS["timeout_never"] = {
    "seed": 71, "budget": 20, "ack_timeout": 256, "chain_length": [0, 8, 8, 8],
    "entries": [entry(1, 0, 2, 2, 10), entry(3, 0, 10, 2, 5), entry(2, 0, 1, 2, 8)],
}

SCENARIOS["timeout_stuck"] = {
    "seed": 72, "ack_timeout": 256, "chain_length": [8, 8, 0, 0],
    "entries": [entry(0, 0, 2, 2, 5), entry(1, 0, 2, 2, 5)],
}

SCENARIOS["stop"] = {
    "seed": 73, "chain_length": [16, 16, 16, 16],
    "entries": [entry(d, 0, 6, 2, 5) for d in range(4)] + [entry(0, 6, 1, 1, 5)],
}

# in every domain a reference entry of two patterns, then intervals of one
# pattern: T = L + 13 at the fastest acknowledge, 16 at L = 3 and 14 at L = 1
SCENARIOS["shortest"] = {
    "seed": 81, "chain_length": [3, 3, 3, 3],
    "entries": [entry(d, 0, 2, 2, 5) for d in range(4)] + [entry(d, 2, 12, 1, 5) for d in range(4)],
}

# one pattern an interval at L = 7, where the second bound (2T of at least
# L + 34) costs half a cycle a switch, and at L = 8, where it is just met
SCENARIOS["near_shortest"] = {
    "seed": 83, "chain_length": [7, 8, 7, 8],
    "entries": [entry(d, 0, 2, 2, 5) for d in range(4)] + [entry(d, 2, 16, 1, 5) for d in range(4)],
}

SCENARIOS["below_shortest"] = {
    "seed": 82, "chain_length": [1, 1, 1, 1],
    "entries": [entry(d, 0, 2, 2, 5) for d in range(4)] + [entry(d, 2, 12, 1, 5) for d in range(4)],
}

# START refusals, the schedule table and settings alone. In the middle ones a
# good entry follows the faulty one, so the check must hold the first fault.
GOOD = entry(0, 0, 1, 2, 3)
REFUSALS = {
    "refuse_count0": {"chain_length": [8, 8, 8, 8], "entries": [GOOD], "count": 0},
    "refuse_count129": {"chain_length": [8, 8, 8, 8], "entries": [GOOD], "count": 129},
    "refuse_intervals": {"chain_length": [8, 8, 8, 8], "entries": [GOOD, entry(1, 0, 49, 1, 3)]},
    "refuse_records": {"chain_length": [8, 8, 8, 8], "entries": [GOOD, entry(1, 40, 9, 1, 3)]},
    "refuse_patterns": {"chain_length": [8, 8, 8, 8], "entries": [GOOD, entry(3, 0, 1, 0, 3)]},
    "refuse_length": {"chain_length": [8, 8, 0, 8], "entries": [GOOD, entry(2, 0, 1, 1, 3)]},
    "refuse_budget": {"budget": 12, "chain_length": [8, 8, 8, 8],
                      "entries": [GOOD, entry(1, 0, 1, 1, 13)]},
    "refuse_order": {"budget": 12, "chain_length": [8, 8, 8, 8],
                     "entries": [entry(0, 0, 1, 1, 13), entry(1, 0, 49, 1, 3)]},
    "refuse_overflow": {"chain_length": [8, 8, 8, 8],
                        "entries": [entry(d % 4, 0, 48, 1, 3) for d in range(6)]},
    "refuse_entry_middle": {"chain_length": [8, 8, 8, 8],
                            "entries": [GOOD, entry(2, 0, 1, 0, 3), GOOD]},
    "refuse_budget_middle": {"budget": 12, "chain_length": [8, 8, 8, 8],
                             "entries": [GOOD, entry(1, 0, 1, 1, 13), GOOD]},
    "refuse_overflow_middle": {"chain_length": [8, 8, 8, 8],
                               "entries": [entry(d % 4, 0, 48, 1, 3) for d in range(7)]},
    "accept_full_log": {"chain_length": [8, 8, 8, 8],
                        "entries": [entry(d % 4, 0, 48, 1, 3) for d in range(5)]
                        + [entry(1, 0, 16, 1, 3)]},
}


def header_words(entries, budget, ack_timeout, lengths, start, results, faults, records, count):
    return [MAGIC, entries, budget, ack_timeout, *lengths, start, results, faults, records, count]


def full_scenario(name, scenario):
    built = build(scenario)
    records = sorted(built["records"].items())
    faults = []
    for number, spec in enumerate(scenario["entries"]):
        for item in spec.get("faults", ()):
            faults.append(spec["domain"] << 56 | number << 48 | item["capture"] << 32
                          | item["chain"] << 16 | item["flop"])
    start = built["settings"][7]
    words = header_words(len(built["entries"]), built["settings"][0], built["settings"][2],
                         built["chain_lengths"], start, len(built["results"]), len(faults),
                         len(records), len(built["entries"]))
    words += built["table"]
    for (domain, index), record in records:
        words.append(domain << 8 | index)
        words += record.words()
    words += [result.word() for result in built["results"]]
    words += faults
    words.append(END_MARK)
    summary = (f"{name}: {len(built['entries'])} entries, {len(records)} records, "
               f"{len(built['results'])} result words, {len(faults)} faults")
    return words, summary


def schedule_scenario(name, scenario):
    budget = scenario.get("budget", 60)
    lengths = scenario["chain_length"]
    entries = [schedule.Entry(spec["domain"], spec["first_record"], spec["intervals"],
                              spec["weight"], spec["patterns"]) for spec in scenario["entries"]]
    table = schedule.table_words(entries)
    count = scenario.get("count", len(entries))
    status, argument = schedule.start_check(table + [0] * (256 - len(table)), count, budget, lengths)
    start = START_OPCODE << 28 | status << 16 | argument
    words = header_words(len(entries), budget, scenario.get("ack_timeout", 1024), lengths, start,
                         0, 0, 0, count)
    words += table
    words.append(END_MARK)
    summary = (f"{name}: schedule of {len(entries)} entries, count {count}, "
               f"START {schedule.STATUS_NAMES[status]} {argument}")
    return words, summary


def write(path, words, summary):
    lines = [f"// generated by {COMMAND} from the reference model; do not edit",
             f"// {summary}"]
    lines += [f"{word:016x}" for word in words]
    path.write_text("\n".join(lines) + "\n")


def main():
    options = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    options.add_argument("--out", type=Path, default=ROOT / "tb" / "vectors")
    options.add_argument("names", nargs="*", help="scenarios to write (default: all)")
    arguments = options.parse_args()

    known = list(SCENARIOS) + list(REFUSALS)
    names = arguments.names or known
    unknown = [name for name in names if name not in known]
    if unknown:
        print(f"make_vectors: no scenario {', '.join(unknown)}", file=sys.stderr)
        return 1

    arguments.out.mkdir(parents=True, exist_ok=True)
    for name in names:
        if name in SCENARIOS:
            words, summary = full_scenario(name, SCENARIOS[name])
        else:
            words, summary = schedule_scenario(name, REFUSALS[name])
        if len(words) > 8192:
            print(f"make_vectors: {name} needs {len(words)} words, the testbench reads 8192",
                  file=sys.stderr)
            return 1
        write(arguments.out / f"{name}.hex", words, summary)
        print(summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
