import argparse
import json
import sys
from pathlib import Path

import numpy as np

from . import records as record_layout
from . import schedule
from .domain import CHAINS, DOMAINS
from .engine import Fault, channel_data, fail_bits, run_entry
from .golden import make_record, masks_for, rule_seeds

START_OPCODE = 0x5
SETTINGS = ("BUDGET", "SCHEDULE_COUNT", "ACK_TIMEOUT", "CHAIN_LENGTH0", "CHAIN_LENGTH1",
            "CHAIN_LENGTH2", "CHAIN_LENGTH3", "START response", "result words")

DESCRIPTION = """\
Writes test vectors for the testbenches: record SRAM images with golden
signatures, the schedule table, run settings and the expected result words.
A scenario comes from a JSON file (--scenario) or, for a single entry, from
the options below. Every file is named NAME_*.hex and holds one hex word a
line for $readmemh.
"""

SCENARIO_HELP = """\
scenario JSON:
  {"name": "two_domains", "seed": 1, "budget": 60, "ack_timeout": 1024,
   "chain_length": [16, 8, 0, 0],
   "entries": [
     {"domain": 0, "first_record": 0, "intervals": 2, "patterns": 3,
      "weight": 20, "mask": [7, 300],
      "faults": [{"capture": 2, "chain": 70, "flop": 5}],
      "duration": 900},
     {"domain": 1, "first_record": 0, "intervals": 1, "patterns": 1,
      "weight": 20, "seeds": [[1, 2, 3, 4, 5, 6, 7, 8]]}],
   "stop": null, "start_gap": 1, "release_gap": 1}

Only "chain_length" and "entries" are required. "schedule_count" sets
SCHEDULE_COUNT apart from the number of entries, to test its refusal.
"seeds" gives eight seeds for each interval, else they follow the seed rule
from "seed". "mask" lists channels (0 to 511) masked in the entry's records
besides the X sources.
"duration" (cycles from start to last result, or the list of result
offsets) in every entry adds NAME_log.hex in write order; "stop" and an
entry's "timeout" (cycles after its start) need it.
"""


class ScenarioError(Exception):
    pass


def _require(condition, message):
    if not condition:
        raise ScenarioError(message)


def load_scenario(arguments):
    if arguments.scenario:
        with open(arguments.scenario) as handle:
            scenario = json.load(handle)
        scenario.setdefault("name", Path(arguments.scenario).stem)
        return scenario

    _require(arguments.chain_length is not None, "give --scenario or --chain-length")
    chain_length = [0] * DOMAINS
    chain_length[arguments.domain] = arguments.chain_length
    faults = []
    for text in arguments.fault:
        parts = text.split(":")
        _require(len(parts) == 3, f"fault {text!r} is not CAPTURE:CHAIN:FLOP")
        faults.append(dict(zip(("capture", "chain", "flop"), map(int, parts))))
    entry = {"domain": arguments.domain, "first_record": arguments.first_record,
             "intervals": arguments.intervals, "patterns": arguments.patterns,
             "weight": arguments.weight, "mask": arguments.mask, "faults": faults}
    return {"name": arguments.name, "seed": arguments.seed, "budget": arguments.budget,
            "chain_length": chain_length, "entries": [entry]}


def build(scenario):
    """Everything the vector files hold, as Python values."""
    budget = scenario.get("budget", 60)
    chain_lengths = scenario["chain_length"]
    _require(len(chain_lengths) == DOMAINS and all(0 <= length < 4096 for length in chain_lengths),
             "chain_length needs four values from 0 to 4095")
    seed = scenario.get("seed", 0)
    specs = scenario["entries"]
    _require(len(specs) <= schedule.MAX_ENTRIES, "the schedule table holds 128 entries")
    entries = [schedule.Entry(spec["domain"], spec["first_record"], spec["intervals"],
                              spec.get("weight", 0), spec["patterns"]) for spec in specs]

    # a count beyond the listed entries reads zero words, which the file then holds
    count = scenario.get("schedule_count", len(entries))
    _require(0 <= count < 256, "schedule_count is 8 bits")
    all_entries = entries
    table = schedule.table_words(entries)
    table += [0] * (2 * min(count, schedule.MAX_ENTRIES) - len(table))
    status, argument = schedule.start_check(table, count, budget, chain_lengths)

    # records shared by entries must be generated alike
    owners = {}
    records = {}
    entry_records = []
    for number, (spec, entry) in enumerate(zip(specs, entries)):
        if schedule.entry_is_bad(entry, chain_lengths):
            entry_records.append([])
            continue
        length = chain_lengths[entry.domain]
        masks = masks_for(entry.domain, spec.get("mask", ()))
        seeds = spec.get("seeds")
        if seeds is not None:
            _require(len(seeds) == entry.intervals, f"entry {number} needs seeds for each interval")
        else:
            seeds = [rule_seeds(seed, entry.domain, entry.first_record + i)
                     for i in range(entry.intervals)]
        made = []
        for interval in range(entry.intervals):
            key = (entry.domain, entry.first_record + interval)
            recipe = (length, entry.patterns, masks, tuple(seeds[interval]))
            if key in owners:
                _require(owners[key][1] == recipe,
                         f"record {key[1]} of domain {key[0]} is used by entries {owners[key][0]} "
                         f"and {number} with different patterns, masks or seeds")
            else:
                owners[key] = (number, recipe)
                records[key] = make_record(entry.domain, length, entry.patterns,
                                           seeds[interval], masks)
            made.append(records[key])
        entry_records.append(made)

    fails = []
    for number, (spec, entry) in enumerate(zip(specs, entries)):
        faults = [Fault(f["capture"], f["chain"], f["flop"]) for f in spec.get("faults", ())]
        if not faults or not entry_records[number]:
            fails.append([0] * entry.intervals)
            continue
        made = entry_records[number]
        signatures = run_entry(entry.domain, chain_lengths[entry.domain], entry.patterns,
                               [record.seeds for record in made], [record.masks for record in made],
                               faults, rng=number)
        fails.append([fail_bits(signature, record.golden)
                      for signature, record in zip(signatures, made)])

    # a run takes only the first count entries
    specs = specs[:count]
    entries = entries[:count]
    durations = [spec.get("duration") for spec in specs]
    timeline = None
    if status == schedule.OK and all(duration is not None for duration in durations):
        timeouts = {number: spec["timeout"] for number, spec in enumerate(specs)
                    if "timeout" in spec}
        timeline = schedule.run_schedule(entries, budget, durations,
                                         start_gap=scenario.get("start_gap", 1),
                                         release_gap=scenario.get("release_gap", 1),
                                         stop=scenario.get("stop"), timeouts=timeouts, fails=fails)
    else:
        _require(scenario.get("stop") is None and not any("timeout" in spec for spec in specs),
                 "stop and timeout need a duration for every entry and a schedule that starts")

    if status != schedule.OK:
        results = []
    elif timeline is not None:
        results = sorted((result for _, result in timeline.log),
                         key=lambda result: (result.entry, result.interval))
    else:
        results = [schedule.Result(fails[number][i], i, entry.domain, number,
                                   last=i == entry.intervals - 1)
                   for number, entry in enumerate(entries) for i in range(entry.intervals)]

    settings = [budget, count, scenario.get("ack_timeout", 1024), *chain_lengths,
                START_OPCODE << 28 | status << 16 | argument, len(results)]
    return {"entries": all_entries, "chain_lengths": chain_lengths, "table": table,
            "status": status, "argument": argument, "records": records,
            "entry_records": entry_records, "fails": fails, "results": results,
            "timeline": timeline, "settings": settings}


def write_hex(path, words, digits, source, content):
    lines = [f"// generated by model/vectors.py from {source}, do not edit",
             f"// {content}"]
    lines += [f"{word:0{digits}x}" for word in words]
    path.write_text("\n".join(lines) + "\n")


def write(built, name, out, source, trace_shifts=0, scenario=None):
    out.mkdir(parents=True, exist_ok=True)
    written = []

    def emit(suffix, words, digits, content):
        path = out / f"{name}_{suffix}.hex"
        write_hex(path, words, digits, source, content)
        written.append(path)

    images = record_layout.sram_images(built["records"])
    for sram, image in enumerate(images):
        emit(f"record_ram{sram}", image, 16, f"record SRAM {sram}, entries 0 to 511")
    emit("schedule", built["table"], 8, f"schedule table words 0 to {len(built['table']) - 1}")
    emit("settings", built["settings"], 8, ", ".join(SETTINGS))
    emit("results", [result.word() for result in built["results"]], 8,
         "expected result words by entry and interval")
    if built["timeline"] is not None:
        emit("log", built["timeline"].words(), 8, "expected result log in write order")
    for number, made in enumerate(built["entry_records"]):
        words = [word for record in made for word in record.words()]
        emit(f"entry{number}_records", words, 16, f"records of entry {number} in load order")

    if trace_shifts:
        for number, (entry, made) in enumerate(zip(built["entries"], built["entry_records"])):
            if not made:
                continue
            length = built["chain_lengths"][entry.domain]
            data = channel_data([record.seeds for record in made], length, entry.patterns,
                                trace_shifts)
            rows = np.packbits(data, axis=1, bitorder="little")
            words = [int.from_bytes(row.tobytes(), "little") for row in rows]
            emit(f"entry{number}_chan_out", words, CHAINS // 4,
                 f"chan_out of the first {len(rows)} shifts of entry {number}, channel c in bit c")

    summary = {
        "scenario": scenario,
        "start": {"status": schedule.STATUS_NAMES[built["status"]], "argument": built["argument"]},
        "records": {f"{domain}:{index}": {"sram": record_layout.location(domain, index)[0],
                                           "entry": record_layout.location(domain, index)[1],
                                           "words": [f"{word:016x}" for word in record.words()]}
                    for (domain, index), record in sorted(built["records"].items())},
        "fails": built["fails"],
        "results": [f"{result.word():08x}" for result in built["results"]],
    }
    if built["timeline"] is not None:
        summary["starts"] = built["timeline"].starts
        summary["ends"] = built["timeline"].ends
    path = out / f"{name}.json"
    path.write_text(json.dumps(summary, indent=1) + "\n")
    written.append(path)
    return written


def parser():
    options = argparse.ArgumentParser(prog="python3 -m model.vectors", description=DESCRIPTION,
                                      epilog=SCENARIO_HELP,
                                      formatter_class=argparse.RawDescriptionHelpFormatter)
    options.add_argument("--out", required=True, type=Path, help="folder for the files")
    options.add_argument("--scenario",
                         help="scenario JSON file; the options below are then ignored")
    options.add_argument("--name", default="entry", help="file name prefix (default: entry, "
                         "or the scenario file's name)")
    options.add_argument("--domain", type=int, default=0, choices=range(DOMAINS), help="domain d")
    options.add_argument("--chain-length", type=int, help="chain length L of the domain")
    options.add_argument("--patterns", type=int, default=1, help="patterns per interval P")
    options.add_argument("--intervals", type=int, default=1, help="intervals N")
    options.add_argument("--first-record", type=int, default=0, help="first record")
    options.add_argument("--weight", type=int, default=0, help="power weight")
    options.add_argument("--budget", type=int, default=60, help="BUDGET register")
    options.add_argument("--seed", type=int, default=0, help="integer seed of the seed rule")
    options.add_argument("--mask", type=int, action="append", default=[], metavar="CHANNEL",
                         help="channel masked besides the X sources, repeatable")
    options.add_argument("--fault", action="append", default=[], metavar="CAPTURE:CHAIN:FLOP",
                         help="captured bit inverted in capture CAPTURE of the entry, repeatable")
    options.add_argument("--trace-shifts", type=int, default=0, metavar="K",
                         help="also write chan_out of each entry's first K shifts")
    return options


def main(argv=None):
    arguments = parser().parse_args(argv)
    try:
        scenario = load_scenario(arguments)
        built = build(scenario)
        source = Path(arguments.scenario).name if arguments.scenario else "command line options"
        written = write(built, scenario.get("name", arguments.name), arguments.out, source,
                        arguments.trace_shifts, scenario)
    except KeyError as error:
        print(f"model.vectors: scenario has no {error}", file=sys.stderr)
        return 1
    except (ScenarioError, ValueError, OSError) as error:
        print(f"model.vectors: {error}", file=sys.stderr)
        return 1
    status = schedule.STATUS_NAMES[built["status"]]
    print(f"START {status} {built['argument']}, {len(built['records'])} records, "
          f"{len(built['results'])} result words, {len(written)} files in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
