#!/usr/bin/env python3

import argparse
import json
import os
import re
import shlex
import subprocess
import time
from pathlib import Path

import numpy as np

import sim_support

HERE = Path(__file__).resolve().parent
CORNER = "typ_1p20V_25C"
LEVELS = ("lbist_top", "lbist_engine")

# Below these shares an activity does not describe the layout: pins that the power tool took from the activity
# file, and pins whose net is known (0 or 1) for at least half of the window.
ANNOTATED_SHARE = 0.99
KNOWN_SHARE = 0.99
SIGNOFF_MATCH = 0.01

# cells that carry a clock through, with the pins that take it in and give it out
CLOCK_CELLS = [
    (re.compile(r"sg13g2_(buf|dlygate)\w*$"), ("A",), "X"),
    (re.compile(r"sg13g2_inv_\w+$"), ("A",), "Y"),
    (re.compile(r"sg13g2_(slgcp|lgcp)_\w+$"), ("CLK",), "GCLK"),
    (re.compile(r"sg13g2_mux2_\w+$"), ("A0", "A1"), "X"),
]

SRAM_WRAPPERS = re.compile(r"(u_record_ram\d+|u_schedule_ram|u_result_ram)$")

# each domain's clock gate, in the clock gate wrapper of its domain clock
DOMAIN_GATE = re.compile(r"g_domain_clock\[(\d+)\]\.u_domain_clock\.u_gate\.u_cell$")

# targets of the specification's power targets at the typical corner
IDLE_TARGET_MW = 30.0
CLOSED_TARGET_MW = 0.5


class CensusError(Exception):
    pass


def plain(name):
    return name.replace("\\", "").strip()


# netlist

class Netlist:
    def __init__(self, path, module):
        self.path = path
        self.module = module
        self.cells = []
        self.ports = []
        text = Path(path).read_text()
        found = re.search(r"\bmodule\s+" + re.escape(module) + r"\b", text)
        if not found:
            raise CensusError(f"{path} has no module {module}")
        body = text[found.start():text.index("endmodule", found.start())]
        connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
        for statement in body.split(";")[1:]:
            words = statement.split()
            if not words or words[0] in ("wire", "assign", "reg"):
                continue
            if words[0] in ("input", "output", "inout"):
                declared = re.match(r"\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\S+)\s*$", statement)
                if not declared:
                    raise CensusError(f"{path}: unread port declaration '{statement.strip()}'")
                name = declared.group(5)
                if declared.group(2):
                    high, low = int(declared.group(3)), int(declared.group(4))
                    step = -1 if high >= low else 1
                    self.ports += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                else:
                    self.ports.append(name)
                continue
            instance = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not instance:
                raise CensusError(f"{path}: unread statement '{statement.strip()[:80]}'")
            pins = []
            for pin, net in connection.findall(instance.group(3)):
                net = net.strip()
                if net.startswith("{"):
                    # concatenations list the bus from its highest bit down to bit 0
                    bits = [bit.strip() for bit in re.findall(r"\\\S+\s|[^,\s{}]+", net)]
                    pins += [(f"{pin}[{index}]", plain(bit)) for index, bit in enumerate(reversed(bits))]
                elif net:
                    pins.append((pin, plain(net)))
            self.cells.append((instance.group(1), plain(instance.group(2)), pins))

    def connected_pins(self):
        return sum(1 for _, _, pins in self.cells for _, net in pins if not net.startswith(("1'b", "1'h")))

    def connections(self):
        loads = {}
        outputs = {}
        for cell, name, pins in self.cells:
            for pin, net in pins:
                loads.setdefault(net, []).append((cell, name, pin))
                outputs[(name, pin)] = net
        return loads, outputs

    def clock_tree(self, port="clk"):
        # cells whose output carries the clock from the port, through buffers, inverters and clock gates
        return self.trace([port])[0]

    def trace(self, start):
        # the clock cells that the nets in start reach, and the cells and pins that take the clock there
        loads, outputs = self.connections()
        tree = set()
        sinks = set()
        nets = list(start)
        seen = set(start)
        while nets:
            for cell, name, pin in loads.get(nets.pop(), []):
                for pattern, inputs, output in CLOCK_CELLS:
                    if pattern.match(cell) and pin in inputs:
                        tree.add(name)
                        net = outputs.get((name, output))
                        if net and net not in seen:
                            seen.add(net)
                            nets.append(net)
                        break
                else:
                    if not any(pattern.match(cell) and pin == output for pattern, _, output in CLOCK_CELLS):
                        sinks.add((name, pin))
        return tree, sinks

    def domain_gates(self):
        # each domain's gate and the clock cells behind it, with the engine and station cells that they clock
        _, outputs = self.connections()
        gates = {}
        for cell, name, _ in self.cells:
            found = DOMAIN_GATE.search(name)
            if found and re.match(r"sg13g2_(slgcp|lgcp)_\w+$", cell):
                net = outputs.get((name, "GCLK"))
                tree, sinks = self.trace([net] if net else [])
                gates[found.group(1)] = {"gate": name, "cells": tree | {name}, "sinks": sinks}
        return gates


# activity

def read_vcd(path, scope, begin=None, end=None):
    # T0, T1, TX and TC of every bit that the dump names in the scope, over the window
    codes = {}
    stack = []
    with open(path, "rb") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == b"$scope":
                stack.append(words[2].decode())
            elif words[0] == b"$upscope":
                stack.pop()
            elif words[0] == b"$var" and ".".join(stack) == scope:
                width = int(words[2])
                name = plain(words[4].decode())
                if width == 1:
                    bits = [name]
                else:
                    high, low = (int(x) for x in words[5].decode().strip("[]").split(":"))
                    step = -1 if high >= low else 1
                    bits = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                codes.setdefault(words[3], []).append(bits)
            elif words[0] == b"$enddefinitions":
                break
        if not codes:
            raise CensusError(f"{path} names nothing in scope {scope}")

        index = {code: number for number, code in enumerate(codes)}
        widths = [len(codes[code][0]) for code in codes]
        count = len(widths)
        begin = 0 if begin is None else begin
        start = [begin] * count
        scalar = [2] * count
        vector = [np.full(width, 2, np.int8) if width > 1 else None for width in widths]
        ones = [np.zeros(width, np.int64) for width in widths]
        zeros = [np.zeros(width, np.int64) for width in widths]
        toggles = [np.zeros(width, np.int64) for width in widths]
        ones_scalar = [0] * count
        zeros_scalar = [0] * count
        toggles_scalar = [0] * count
        levels = {48: 0, 49: 1}
        now = 0
        for line in handle:
            first = line[0]
            if first == 35:
                now = int(line[1:])
                if end is not None and now > end:
                    now = end
                    break
                continue
            if first == 98:
                value, code = line[1:].split()
                number = index.get(code)
                if number is None:
                    continue
                fill = value[0:1] if value[0:1] in (b"x", b"z", b"X", b"Z") else b"0"
                raw = np.frombuffer(value.rjust(widths[number], fill), np.uint8)
                new = np.where(raw == 49, 1, np.where(raw == 48, 0, 2)).astype(np.int8)
                old = vector[number]
                if now > start[number]:
                    span = now - start[number]
                    ones[number] += span * (old == 1)
                    zeros[number] += span * (old == 0)
                    start[number] = now
                if now >= begin:
                    toggles[number] += (old != new) & (old != 2) & (new != 2)
                vector[number] = new
                continue
            if first in (48, 49, 120, 122, 88, 90):
                number = index.get(line[1:].rstrip())
                if number is None:
                    continue
                new = levels.get(first, 2)
                old = scalar[number]
                if new == old:
                    continue
                if now > start[number]:
                    if old == 1:
                        ones_scalar[number] += now - start[number]
                    elif old == 0:
                        zeros_scalar[number] += now - start[number]
                    start[number] = now
                if now >= begin and old != 2 and new != 2:
                    toggles_scalar[number] += 1
                scalar[number] = new
        stop = now

    activity = {}
    duration = stop - begin
    if duration <= 0:
        raise CensusError(f"{path}: the window {begin} to {stop} holds no time")
    for code, number in index.items():
        span = max(0, stop - start[number])
        if widths[number] == 1:
            if scalar[number] == 1:
                ones_scalar[number] += span
            elif scalar[number] == 0:
                zeros_scalar[number] += span
            rows = [(zeros_scalar[number], ones_scalar[number], toggles_scalar[number])]
        else:
            ones[number] += span * (vector[number] == 1)
            zeros[number] += span * (vector[number] == 0)
            rows = list(zip(zeros[number].tolist(), ones[number].tolist(), toggles[number].tolist()))
        for bits in codes[code]:
            for name, (low, high, flips) in zip(bits, rows):
                activity[name] = (low, high, duration - low - high, flips)
    return activity, duration


def saif_instance(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def write_saif(path, netlist, activity, duration, scope):
    def entry(pin, net):
        if net not in activity:
            return None
        low, high, unknown, flips = activity[net]
        return f"({pin} (T0 {low}) (T1 {high}) (TX {unknown}) (TC {flips}) (IG 0))"

    with open(path, "w") as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n(DIVIDER / )\n'
                  f"(TIMESCALE 1 ps)\n(DURATION {duration})\n")
        parts = scope.split("/")
        for part in parts:
            out.write(f"(INSTANCE {part}\n")
        ports = [line for line in (entry(port, port) for port in netlist.ports) if line]
        out.write(" (NET\n  " + "\n  ".join(ports) + "\n )\n")
        for _, name, pins in netlist.cells:
            lines = [line for line in (entry(pin, net) for pin, net in pins) if line]
            if lines:
                out.write(f" (INSTANCE {saif_instance(name)}\n  (NET\n   " + "\n   ".join(lines) + "\n  )\n )\n")
        out.write(")\n" * len(parts) + ")\n")


def read_saif(path):
    if not Path(path).is_file():
        raise CensusError(f"no activity file {path}")
    entries = {}
    duration = None
    instance = None
    entry = re.compile(r"\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\) \(IG 0\)\)$")
    frame = ("(SAIFILE", "(SAIFVERSION", "(DIRECTION", "(DESIGN", "(DIVIDER", "(TIMESCALE", "(INSTANCE", "(NET", ")")
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        found = entry.match(line)
        if found:
            entries[(instance, found.group(1))] = tuple(int(found.group(k)) for k in range(2, 6))
        elif line.startswith(" (INSTANCE "):
            instance = line.split(None, 1)[1].replace("\\", "")
        elif line.startswith("(DURATION "):
            duration = int(line.split()[1].rstrip(")"))
        elif not line.strip().startswith(frame):
            raise CensusError(f"unparsable line {number} of {path}: {line.strip()[:80]}")
    if not duration:
        raise CensusError(f"{path} gives no duration")
    return duration, entries


# simulation

def bench_plusargs(design, name):
    for run in json.loads(Path(design).read_text())["bench"]["plusargs"]:
        if run.split()[0] == f"+test={name}":
            return run.split()
    raise CensusError(f"{design} lists no bench run +test={name}")


def window(log):
    found = re.findall(r"^power window ([\d.]+) ([\d.]+)$", sim_support.read_log(log), re.M)
    if not found:
        return None, None
    begin, end = found[-1]
    return round(float(begin) * 1000), round(float(end) * 1000)


def simulate(arguments, level, activity, out):
    source = Path(arguments.source)
    tests = HERE.parent / "tests" / "power"
    design = json.loads((source / ("design.json" if level == "lbist_top" else "designs/lbist_engine.json")).read_text())
    bench_files = [source / name for name in design["bench"]["files"]]
    engine = Path(arguments.build) / "lbist_engine" / f"{arguments.engine_stage}.v"
    files = [Path(name) for name in arguments.cells]
    if level == "lbist_top":
        stimulus = source / "tb" / "vt_monitor_stimulus_pkg.sv"
        files += [Path(name) for name in arguments.srams]
        files += [stimulus, source / "tb" / "vt_monitor_model.sv", engine,
                  Path(arguments.build) / "lbist_top" / f"{arguments.top_stage}.v"]
        bench_files.remove(stimulus)
    else:
        files.append(engine)
    own = {"lbist_top": {"idle": "idle_top_tb.sv", "domain": "domain_top_tb.sv"},
           "lbist_engine": {"idle": "idle_engine_tb.sv"}}[level]

    # the locked bench's workload run, or a bench of the census that takes the locked bench's domain model
    if activity == "workload":
        bench = design["bench"]["top"]
        plusargs = bench_plusargs(source / ("design.json" if level == "lbist_top" else "designs/lbist_engine.json"),
                                  "workload")
        files += bench_files
    else:
        bench = bench_scope(arguments, level, activity)
        plusargs = [f"+cycles={arguments.idle_cycles}" if activity == "idle" else f"+domain={arguments.domain}"]
        if activity == "domain":
            files += [name for name in bench_files if name.stem != design["bench"]["top"]]
        files.append(tests / own[activity])
    files.append(tests / ("dump_top.sv" if level == "lbist_top" else "dump_engine.sv"))

    vcd = out / f"{level}_{activity}.vcd"
    log = out / f"{level}_{activity}.log"
    start = time.monotonic()
    # A two-state run from a random start, as in the locked bench's own random start test: in four states the
    # gate-level netlist holds nets unknown that the two-state run toggles, and the toggles would be lost.
    passed = sim_support.simulate(arguments.simulator, bench, log, files, plusargs + [f"+power_vcd={vcd}"],
                                  random_start=(str(arguments.start_seed), level))
    text = sim_support.read_log(log)
    verdict = "BENCH PASS" if activity == "workload" else "power bench: PASS"
    if not passed or verdict not in text:
        raise CensusError(f"simulation {level} {activity} failed, see {log}")
    if not vcd.is_file():
        raise CensusError(f"simulation {level} {activity} wrote no dump {vcd}")
    print(f"power census: simulated {level} {activity} in {time.monotonic() - start:.0f} s")
    return vcd, log, {"bench": bench, "plusargs": plusargs, "log": str(log)}


def make_activity(arguments, level, activity, netlist, out):
    saif = out / "activity" / f"{level}_{activity}.saif"
    saif.parent.mkdir(parents=True, exist_ok=True)
    if activity == "gated":
        write_gated(saif, out / "activity" / f"{level}_idle.saif")
        return saif
    scope = f"{bench_scope(arguments, level, activity)}/dut"
    vcd, log, run = simulate(arguments, level, activity, out / "sim")
    begin, end = window(log)
    start = time.monotonic()
    nets, duration = read_vcd(vcd, scope.replace("/", "."), begin, end)
    write_saif(saif, netlist, nets, duration, scope)
    run["window_ns"] = [(begin or 0) / 1000, ((begin or 0) + duration) / 1000]
    saif.with_suffix(".json").write_text(json.dumps(run, indent=1) + "\n")
    print(f"power census: activity {level} {activity}, {duration / 1000:.0f} ns of the dump "
          f"in {time.monotonic() - start:.0f} s")
    if not arguments.keep_dumps:
        vcd.unlink()
    return saif


def write_gated(saif, idle):
    # Leakage alone: every net holds the level it had in the idle run, and nothing toggles.
    with open(saif, "w") as out:
        for line in Path(idle).read_text().splitlines():
            out.write(re.sub(r"\(TC \d+\)", "(TC 0)", line) + "\n")


def bench_scope(arguments, level, activity):
    if activity == "workload":
        design = Path(arguments.source) / ("design.json" if level == "lbist_top" else "designs/lbist_engine.json")
        return json.loads(design.read_text())["bench"]["top"]
    return {"lbist_top": {"idle": "power_idle_top_tb", "domain": "power_domain_top_tb"},
            "lbist_engine": {"idle": "power_idle_engine_tb", "gated": "power_idle_engine_tb"}}[level][activity]


# power

def power_inputs(arguments, level):
    build = Path(arguments.build)
    source = Path(arguments.source)
    kit = Path(arguments.kit_dir)
    sram = Path(arguments.sram_dir)
    libs = [kit / "lib" / f"sg13g2_stdcell_{CORNER}.lib"]
    lefs = [kit / "lef" / "sg13g2_tech.lef", kit / "lef" / "sg13g2_stdcell.lef"]
    if level == "lbist_top":
        macros = [sram / "lib" / f"{name}_{CORNER}.lib" for name in arguments.top_srams]
        macros += [source / "views" / "vt_monitor_typ.lib", build / "lbist_engine" / "lbist_engine_typ.lib"]
        lefs += [sram / "lef" / f"{name}.lef" for name in arguments.top_srams]
        lefs += [source / "views" / "vt_monitor.lef", build / "lbist_engine" / "lbist_engine.lef"]
        stage = arguments.top_stage
    else:
        macros = []
        stage = arguments.engine_stage
    return libs, macros, lefs, build / level / f"{stage}.def"


def power_views(macros, out):
    # The power tool keeps no simulated activity on a macro output whose only arc starts at a clock edge, so the
    # census reads copies whose clock-edge arcs are combinational. Nothing else of the views is changed.
    views = []
    out.mkdir(parents=True, exist_ok=True)
    for lib in macros:
        text = Path(lib).read_text()
        target = out / Path(lib).name
        edge = r"timing_type(\s*):\s*(rising|falling)_edge\s*;"
        target.write_text(re.sub(edge, r"timing_type\1: combinational ;", text))
        views.append(target)
    return views


def run_power(arguments, level, activity, saif, out):
    libs, macros, lefs, def_file = power_inputs(arguments, level)
    for name in libs + macros + lefs + [def_file]:
        if not Path(name).is_file():
            raise CensusError(f"no input {name}")
    spef = Path(arguments.signoff) / level / "parasitics" / f"{CORNER}.spef"
    if not spef.is_file():
        raise CensusError(f"no sign-off parasitics {spef}")
    views = power_views(macros, out / "views")
    report = out / "power" / f"{level}_{activity}"
    report.parent.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ, CENSUS_LIBERTY=" ".join(map(str, libs + views)),
                       CENSUS_LEF=" ".join(map(str, lefs)), CENSUS_DEF=str(def_file), CENSUS_SPEF=str(spef),
                       CENSUS_SDC=str(Path(arguments.source) / "constraints" / f"{level}.func.sdc"),
                       CENSUS_SAIF=str(saif), CENSUS_SCOPE=f"{bench_scope(arguments, level, activity)}/dut",
                       CENSUS_REPORT=str(report), CENSUS_ACTIVITY=activity)
    command = shlex.split(arguments.power_tool) + ["-threads", str(arguments.threads), "-exit",
                                                    str(HERE / "power_census.tcl")]
    start = time.monotonic()
    with open(f"{report}.log", "w") as handle:
        result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                cwd=Path(arguments.source))
    if result.returncode != 0:
        raise CensusError(f"power analysis of {level} {activity} failed, see {report}.log")
    print(f"power census: power of {level} {activity} in {time.monotonic() - start:.0f} s")


def read_power(report, netlist):
    log = Path(f"{report}.log")
    table = Path(f"{report}.tsv")
    for name in (log, table):
        if not name.is_file():
            raise CensusError(f"no power report {name}")
    pins = re.findall(r"^census: pins (\d+) annotated (\d+)$", log.read_text(), re.M)
    if len(pins) != 1:
        raise CensusError(f"{log} gives no pin count")
    rows = {}
    lines = table.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise CensusError(f"unparsable header of {table}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            values = [float(value) for value in fields[2:]]
        except ValueError:
            raise CensusError(f"unparsable line {number} of {table}: {line[:80]}") from None
        rows[plain(fields[0])] = (fields[1], values)
    names = {name for _, name, _ in netlist.cells}
    if set(rows) != names:
        raise CensusError(f"{table} covers {len(set(rows) & names)} of the {len(names)} instances of {netlist.path}")
    return rows, (int(pins[0][0]), int(pins[0][1]))


# census

def unit_of(name, cell, clock_tree):
    first = name.split(".")[0]
    if cell == "lbist_engine":
        return f"engine {name.removeprefix('u_engine')}", None
    if name in clock_tree:
        return "clock tree", None
    if cell.startswith("RM_IHPSG13") or SRAM_WRAPPERS.match(first):
        return "SRAMs", None
    found = re.match(r"u_retime(\d+)$", first)
    if found:
        return f"station {found.group(1)}", None
    if re.match(r"u_loader\d+$", first):
        return "loaders", first
    if cell == "vt_monitor":
        return "monitor", None
    return "other units", first if "." in name and first.startswith("u_") else "flow cells"


def required_units(engines):
    units = [f"engine {d}" for d in engines] + [f"station {d}" for d in engines]
    return units + ["clock tree", "SRAMs", "loaders", "monitor", "other units"]


def check_activity(level, activity, netlist, saif, counts):
    duration, entries = read_saif(saif)
    connected = netlist.connected_pins()
    pins = sum(1 for (instance, _) in entries if instance is not None)
    known = sum(1 for (instance, _), (_, _, unknown, _) in entries.items()
                if instance is not None and unknown <= duration / 2)
    problems = []
    total, annotated = counts
    if annotated < ANNOTATED_SHARE * total:
        problems.append(f"activity {activity} of {level} covers {annotated} of {total} pins in the power analysis")
    if pins < ANNOTATED_SHARE * connected:
        problems.append(f"activity {activity} of {level} names {pins} of the {connected} connected pins")
    if known < KNOWN_SHARE * pins:
        problems.append(f"activity {activity} of {level}: {pins - known} of {pins} pins unknown for over half "
                        "the window")
    return duration, entries, {"connected": total, "annotated": annotated, "known": known}, problems


def census(arguments, source):
    problems = []
    netlists = {"lbist_top": Netlist(Path(arguments.build) / "lbist_top" / f"{arguments.top_stage}.v", "lbist_top"),
                "lbist_engine": Netlist(Path(arguments.build) / "lbist_engine" / f"{arguments.engine_stage}.v",
                                        "lbist_engine")}
    activities = {"lbist_top": ["workload", "idle", "domain"], "lbist_engine": ["workload", "idle", "gated"]}
    signoff = {}
    for level in LEVELS:
        report = Path(arguments.signoff) / level / "report.json"
        try:
            signoff[level] = json.loads(report.read_text())["figures"]["power_mw"]
        except (OSError, ValueError, KeyError):
            raise CensusError(f"no power_mw in {report}") from None

    results = {}
    gate_cells = {}
    for level in LEVELS:
        netlist = netlists[level]
        clock_tree = netlist.clock_tree()
        if level == "lbist_top":
            units = {name: unit_of(name, cell, clock_tree) for cell, name, _ in netlist.cells}
            engines = sorted(name.removeprefix("u_engine") for cell, name, _ in netlist.cells if cell == "lbist_engine")
            present = {unit for unit, _ in units.values()}
            for unit in required_units(engines):
                if unit not in present:
                    problems.append(f"unit {unit} has no instance in {netlist.path}")
            gates = netlist.domain_gates()
            for domain, gate in sorted(gates.items()):
                if (f"u_engine{domain}", "clk") not in gate["sinks"]:
                    problems.append(f"the gate of domain {domain} ({gate['gate']}) does not clock u_engine{domain}")
                others = sorted(name for name, _ in gate["sinks"] if name != f"u_engine{domain}"
                                and not name.startswith((f"u_retime{domain}.", "antenna_")))
                if others:
                    problems.append(f"the gate of domain {domain} also clocks {len(others)} cells outside its engine "
                                    f"and station, {others[0]} first")
                for name in gate["cells"]:
                    if units.get(name, (None,))[0] == "clock tree":
                        units[name] = ("clock tree", f"behind gate {domain}")
            gate_cells = {domain: {"gate": gate["gate"], "clock_cells": len(gate["cells"])}
                          for domain, gate in gates.items()}
        else:
            units = {name: ("clock tree" if name in clock_tree else "other cells", None)
                     for _, name, _ in netlist.cells}
        results[level] = {"clock_tree_cells": len(clock_tree), "activities": {}}
        for activity in activities[level]:
            saif = source / "activity" / f"{level}_{activity}.saif"
            try:
                rows, counts = read_power(source / "power" / f"{level}_{activity}", netlist)
                duration, entries, pins, found = check_activity(level, activity, netlist, saif, counts)
            except CensusError as error:
                problems.append(str(error))
                continue
            problems += found
            totals = {}
            details = {}
            for name, (cell, values) in rows.items():
                unit, detail = units[name]
                totals[unit] = totals.get(unit, 0.0) + values[3] * 1e3
                if detail:
                    details.setdefault(unit, {})
                    details[unit][detail] = details[unit].get(detail, 0.0) + values[3] * 1e3
            clock = entries.get((None, "clk"))
            record = {"window_ns": duration / 1000, "cycles": (clock[3] / 2) if clock else None, "pins": pins,
                      "total_mw": sum(totals.values()), "units": totals, "details": details}
            if saif.with_suffix(".json").is_file():
                record["simulation"] = json.loads(saif.with_suffix(".json").read_text())
            if level == "lbist_top":
                record["engines"] = {}
                for cell, name, _ in netlist.cells:
                    if cell != "lbist_engine":
                        continue
                    busy = entries.get((name, "ctl_busy"))
                    engine_clock = entries.get((name, "clk"))
                    if not (busy and engine_clock and clock and clock[3]):
                        problems.append(f"activity {activity} of lbist_top gives no clock or ctl_busy of {name}")
                        continue
                    record["engines"][name] = {"busy_share": busy[1] / duration,
                                               "clock_share": min(1.0, engine_clock[3] / clock[3])}
            results[level]["activities"][activity] = record

    if problems:
        return None, problems

    # engines at their own figures, for the cycles that they run, idle with a clock and stand gated
    engine = {activity: results["lbist_engine"]["activities"][activity]["total_mw"]
              for activity in activities["lbist_engine"]}
    flat = {}
    for activity, record in results["lbist_top"]["activities"].items():
        top_cells = record["total_mw"]
        parts = {}
        for name, share in record["engines"].items():
            busy = share["busy_share"]
            running = max(busy, share["clock_share"])
            parts[name] = {"busy_cycles": busy * record["cycles"], "clock_cycles": running * record["cycles"],
                           "mw": busy * engine["workload"] + (running - busy) * engine["idle"]
                           + (1 - running) * engine["gated"]}
        flat[activity] = {"top_cells_mw": top_cells, "engines": parts,
                          "total_mw": top_cells + sum(part["mw"] for part in parts.values())}

    # each domain in the idle run and the run of one domain alone: its engine at its flat figure, its station and
    # its gate with the clock cells behind it; a domain counts as closed where its engine's clock pin never toggles
    domains = {}
    for activity in ("idle", "domain"):
        record = results["lbist_top"]["activities"][activity]
        clock_details = record["details"].get("clock tree", {})
        rows = {}
        for name, part in flat[activity]["engines"].items():
            domain = name.removeprefix("u_engine")
            share = record["engines"][name]["clock_share"]
            row = {"clock_share": share, "closed": share == 0, "engine_mw": part["mw"],
                   "station_mw": record["units"].get(f"station {domain}", 0.0),
                   "gated_clock_mw": clock_details.get(f"behind gate {domain}", 0.0),
                   "gated_clock_cells": gate_cells.get(domain, {}).get("clock_cells", 0)}
            row["total_mw"] = row["engine_mw"] + row["station_mw"] + row["gated_clock_mw"]
            rows[domain] = row
        domains[activity] = rows

    targets = []
    idle = flat["idle"]["total_mw"]
    targets.append({"target": "block idle, flat", "limit_mw": IDLE_TARGET_MW, "mw": idle, "met": idle <= IDLE_TARGET_MW,
                    "text": f"block idle, flat: {idle:.3f} mW against at most {IDLE_TARGET_MW:.1f} mW"})
    for domain in sorted(domains["idle"]):
        if domain not in gate_cells:
            targets.append({"target": f"domain {domain} closed", "limit_mw": CLOSED_TARGET_MW, "mw": None,
                            "met": False, "text": f"domain {domain}: no domain gate in the netlist"})
            continue
        for activity in ("idle", "domain"):
            row = domains[activity][domain]
            if activity == "domain" and not row["closed"]:
                continue
            if not row["closed"]:
                targets.append({"target": f"domain {domain} closed, {activity}", "limit_mw": CLOSED_TARGET_MW,
                                "mw": row["total_mw"], "met": False,
                                "text": f"domain {domain}, {activity}: its gate did not stay closed (engine clock "
                                        f"{row['clock_share'] * 100:.1f}% of the cycles)"})
                continue
            met = row["total_mw"] <= CLOSED_TARGET_MW
            targets.append({"target": f"domain {domain} closed, {activity}", "limit_mw": CLOSED_TARGET_MW,
                            "mw": row["total_mw"], "met": met,
                            "text": f"domain {domain} closed, {activity}: {row['total_mw']:.4f} mW against at most "
                                    f"{CLOSED_TARGET_MW:.1f} mW (engine {row['engine_mw']:.4f}, station "
                                    f"{row['station_mw']:.4f}, gate and {row['gated_clock_cells'] - 1} clock cells "
                                    f"{row['gated_clock_mw']:.4f})"})

    workload = results["lbist_top"]["activities"]["workload"]
    as_signoff = workload["total_mw"] + len(workload["engines"]) * signoff["lbist_engine"]
    difference = as_signoff / signoff["lbist_top"] - 1
    engine_difference = engine["workload"] / signoff["lbist_engine"] - 1
    if abs(difference) > SIGNOFF_MATCH:
        problems.append(f"the top's workload counted as sign-off counts is {as_signoff:.2f} mW, "
                        f"{difference * 100:+.2f}% off sign-off's {signoff['lbist_top']:.2f} mW")
    summary = {"corner": CORNER, "build": str(Path(arguments.build).resolve()),
               "signoff": {"top_mw": signoff["lbist_top"], "engine_mw": signoff["lbist_engine"],
                           "top_as_signoff_counts_mw": as_signoff, "top_difference_pct": difference * 100,
                           "engine_difference_pct": engine_difference * 100},
               "engine": {activity: engine[activity] for activity in engine},
               "levels": results, "flat": flat, "gates": gate_cells, "domains": domains, "targets": targets,
               "cycle_counts": "busy cycles are the time high of the net on each engine's ctl_busy pin, clock cycles "
                               "the toggles on its clk pin over those of the clk port, both in the top's "
                               "simulation; the engine takes its workload figure while busy, its idle figure while "
                               "its clock runs otherwise, and its gated figure for the rest"}
    return summary, problems


def table(summary):
    top = summary["levels"]["lbist_top"]["activities"]
    flat = summary["flat"]
    names = list(top)
    first = top[names[0]]
    rows = [(f"{name}, flat", [flat[activity]["engines"][name]["mw"] for activity in names])
            for name in sorted(flat[names[0]]["engines"])]
    stations = sorted(unit for unit in first["units"] if unit.startswith("station"))
    rows += [(f"u_retime{unit.split()[1]}", [top[activity]["units"][unit] for activity in names]) for unit in stations]
    cells = summary["levels"]["lbist_top"]["clock_tree_cells"]
    labels = [("clock tree", f"clock tree ({cells} cells)"), ("SRAMs", "SRAMs"), ("loaders", "loaders (u_loader*)"),
              ("monitor", "u_monitor"), ("other units", "other units")]
    for unit, label in labels:
        rows.append((label, [top[activity]["units"].get(unit, 0.0) for activity in names]))
        if unit == "clock tree":
            parts = sorted(first["details"].get(unit, {}))
            rows += [(f"  {part} ({summary['gates'][part.split()[-1]]['clock_cells']} cells)",
                      [top[activity]["details"].get(unit, {}).get(part, 0.0) for activity in names]) for part in parts]
        if unit == "other units":
            parts = sorted(first["details"].get(unit, {}), key=lambda part: (part == "flow cells", part))
            rows += [(f"  {part}", [top[activity]["details"].get(unit, {}).get(part, 0.0) for activity in names])
                     for part in parts]
    rows.append(("top's own cells", [top[activity]["total_mw"] for activity in names]))
    rows.append(("block, flat", [flat[activity]["total_mw"] for activity in names]))

    engine = summary["levels"]["lbist_engine"]
    engine_names = list(engine["activities"])
    engine_rows = [(f"clock tree ({engine['clock_tree_cells']} cells)",
                    [engine["activities"][activity]["units"].get("clock tree", 0.0) for activity in engine_names]),
                   ("other cells", [engine["activities"][activity]["units"].get("other cells", 0.0)
                                    for activity in engine_names]),
                   ("lbist_engine", [summary["engine"][activity] for activity in engine_names])]

    width = max(len(label) for label, _ in rows + engine_rows) + 2
    lines = [f"{'lbist_top, mW at ' + summary['corner']:<{width}}" + "".join(f"{name:>10}" for name in names)]
    lines += [f"{label:<{width}}" + "".join(f"{value:10.3f}" for value in values) for label, values in rows]
    lines.append("")
    lines.append(f"{'lbist_engine, mW':<{width}}" + "".join(f"{name:>10}" for name in engine_names))
    lines += [f"{label:<{width}}" + "".join(f"{value:10.3f}" for value in values) for label, values in engine_rows]
    lines.append("")
    for activity in names:
        record = top[activity]
        lines.append(f"{activity}: {record['window_ns']:.0f} ns, {record['cycles']:.0f} cycles, "
                     f"{record['pins']['annotated']} of {record['pins']['connected']} pins annotated")
        for name, part in flat[activity]["engines"].items():
            lines.append(f"  {name}: busy {part['busy_cycles']:.0f} cycles, clock running {part['clock_cycles']:.0f}")
    for target in summary["targets"]:
        lines.append(f"target {'MET' if target['met'] else 'UNMET'}: {target['text']}")
    signoff = summary["signoff"]
    lines.append(f"workload with each engine at sign-off's {signoff['engine_mw']:.3f} mW: "
                 f"{signoff['top_as_signoff_counts_mw']:.2f} mW, sign-off {signoff['top_mw']:.2f} mW "
                 f"({signoff['top_difference_pct']:+.2f}%)")
    lines.append(f"engine workload {summary['engine']['workload']:.3f} mW, sign-off {signoff['engine_mw']:.3f} mW "
                 f"({signoff['engine_difference_pct']:+.2f}%)")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", default=".", help="checkout whose testbench, views and constraints are used")
    parser.add_argument("--build", required=True, help="build folder with lbist_top/ and lbist_engine/")
    parser.add_argument("--signoff", required=True, help="sign-off folder with lbist_top/ and lbist_engine/")
    parser.add_argument("--top-stage", default="10_eco")
    parser.add_argument("--engine-stage", default="9_final")
    parser.add_argument("--simulator")
    parser.add_argument("--power-tool", help="command line of the power analysis")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--cells", nargs="+", default=[])
    parser.add_argument("--srams", nargs="+", default=[], help="SRAM simulation models")
    parser.add_argument("--kit-dir", help="platform folder with lib/ and lef/")
    parser.add_argument("--sram-dir", help="SRAM folder with lib/ and lef/")
    parser.add_argument("--top-srams", nargs="+", default=[])
    parser.add_argument("--domain", type=int, default=0, help="domain of the run alone")
    parser.add_argument("--idle-cycles", type=int, default=2000)
    parser.add_argument("--start-seed", type=int, default=1, help="seed of the simulations' random start state")
    parser.add_argument("--keep-dumps", action="store_true")
    parser.add_argument("--targets", action="store_true", help="fail where a power target is unmet")
    parser.add_argument("--from", dest="reuse", help="folder of an earlier run whose activity and power are read")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    for name in ("source", "build", "signoff", "out", "reuse", "kit_dir", "sram_dir"):
        if getattr(arguments, name):
            setattr(arguments, name, str(Path(getattr(arguments, name)).resolve()))
    arguments.cells = [str(Path(name).resolve()) for name in arguments.cells]
    arguments.srams = [str(Path(name).resolve()) for name in arguments.srams]
    if arguments.simulator and os.sep in arguments.simulator:
        arguments.simulator = str(Path(arguments.simulator).resolve())
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    os.chdir(arguments.source)
    os.environ["SIM_THREADS"] = str(arguments.threads)

    try:
        if not arguments.reuse:
            for option in ("simulator", "power_tool", "kit_dir", "sram_dir"):
                if not getattr(arguments, option):
                    raise CensusError(f"--{option.replace('_', '-')} is needed for a run")
            order = [("lbist_engine", "workload"), ("lbist_engine", "idle"), ("lbist_engine", "gated"),
                     ("lbist_top", "workload"), ("lbist_top", "idle"), ("lbist_top", "domain")]
            netlists = {"lbist_top": Netlist(Path(arguments.build) / "lbist_top" / f"{arguments.top_stage}.v",
                                             "lbist_top"),
                        "lbist_engine": Netlist(Path(arguments.build) / "lbist_engine" / f"{arguments.engine_stage}.v",
                                                "lbist_engine")}
            for level, activity in order:
                saif = make_activity(arguments, level, activity, netlists[level], out)
                run_power(arguments, level, activity, saif, out)
        summary, problems = census(arguments, Path(arguments.reuse or arguments.out))
    except CensusError as error:
        summary, problems = None, [str(error)]

    if problems:
        for problem in problems:
            print(f"power census: {problem}")
        sim_support.finish("power census", False)
    (out / "census.json").write_text(json.dumps(summary, indent=1) + "\n")
    text = table(summary)
    (out / "census.txt").write_text(text)
    print(text, end="")
    unmet = [target for target in summary["targets"] if not target["met"]]
    if arguments.targets and unmet:
        for target in unmet:
            print(f"power census: target unmet: {target['text']}")
        sim_support.finish("power census", False)
    sim_support.finish("power census", True)


if __name__ == "__main__":
    main()
