#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:;,.=#]")

BUFFERS = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")
INVERTERS = re.compile(r"sg13g2_inv_\d+$")
SCAN_FLOPS = re.compile(r"sg13g2_sdf\w+$")
CLOCK_GATES = re.compile(r"sg13g2_slgcp_\d+$")
ANTENNAS = re.compile(r"sg13g2_antenna\w*$")
SPARE_FLOP = re.compile(r"spare_g(\d+)_sdfrbpq_\d+")
# spare flop pins and the tie that each must sit on: (net kind, tie cell kind, tie cell, tie pin)
SPARE_TIES = {"CLK": ("low", "tielow", "sg13g2_tielo", "L_LO"), "D": ("low", "tielow", "sg13g2_tielo", "L_LO"),
              "SCD": ("low", "tielow", "sg13g2_tielo", "L_LO"), "SCE": ("low", "tielow", "sg13g2_tielo", "L_LO"),
              "RESET_B": ("high", "tiehigh", "sg13g2_tiehi", "L_HI")}
ENGINE = "lbist_engine"


class Fault(Exception):
    pass


def liberty_directions(paths):
    """Pin directions of every cell in the given Liberty files, buses as their bits' name."""
    directions = defaultdict(dict)
    group = re.compile(r"\b(cell|pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)|\bdirection\s*:\s*\"?(\w+)")
    for path in paths:
        cell = pin = None
        with open(path) as text:
            for match in group.finditer(text.read()):
                kind, name, direction = match.groups()
                if kind == "cell":
                    cell, pin = name, None
                elif kind in ("pin", "bus"):
                    pin = name
                elif direction and cell and pin and pin not in directions[cell]:
                    directions[cell][pin] = direction
    return directions


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # port name -> (direction, [bit names, msb first])
        self.buses = {}        # net name -> (msb, lsb)
        self.instances = {}    # instance -> (cell, {pin bit: net bit})
        self.aliases = []      # (left, right) from assign

    def bits(self, name):
        if name in self.buses:
            msb, lsb = self.buses[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


def bare(token):
    return token[1:] if token.startswith("\\") else token


def parse_expression(tokens, position, module):
    """A net expression as a list of bit names, msb first, and the position after it."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            more, position = parse_expression(tokens, position, module)
            bits += more
        return bits, position + 1
    if "'" in token:
        width, value = token.split("'")
        digits = value[1:].replace("_", "")
        base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
        number = int(digits, base)
        return [f"constant {(number >> i) & 1}" for i in reversed(range(int(width)))], position + 1
    name = bare(token)
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        if tokens[position + 2] == ":":
            msb, lsb = int(tokens[position + 1]), int(tokens[position + 3])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)], position + 5
        return [f"{name}[{tokens[position + 1]}]"], position + 3
    return module.bits(name), position


def parse_netlist(path):
    with open(path) as text:
        tokens = TOKEN.findall(text.read())
    modules = {}
    module = None
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(bare(tokens[position + 1]))
            modules[module.name] = module
            while tokens[position] != ";":
                position += 1
            position += 1
        elif token == "endmodule":
            module = None
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            position += 1
            width = None
            if tokens[position] == "[":
                width = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while True:
                name = bare(tokens[position])
                if width:
                    module.buses[name] = width
                if token != "wire":
                    module.ports[name] = (token, module.bits(name))
                position += 1
                if tokens[position] == ";":
                    break
                position += 1
            position += 1
        elif token == "assign":
            left, position = parse_expression(tokens, position + 1, module)
            right, position = parse_expression(tokens, position + 1, module)
            module.aliases += list(zip(left, right))
            position += 1
        else:
            cell = bare(token)
            instance = bare(tokens[position + 1])
            position += 2
            if tokens[position] == "#":
                raise Fault(f"{path}: parameters on {instance} are not expected in a routed netlist")
            position += 1
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                pin = bare(tokens[position + 1])
                position += 3
                if tokens[position] == ")":
                    position += 1
                    continue
                bits, position = parse_expression(tokens, position, module)
                position += 1
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
            if tokens[position + 1] != ";":
                raise Fault(f"{path}: cannot read the connections of {instance}")
            position += 2
            module.instances[instance] = (cell, pins)
    return modules


class Connectivity:
    """Nets of one module with their drivers and loads."""

    def __init__(self, module, directions):
        self.module = module
        self.directions = directions
        parent = {}

        def find(net):
            parent.setdefault(net, net)
            while parent[net] != net:
                parent[net] = parent[parent[net]]
                net = parent[net]
            return net

        for left, right in module.aliases:
            parent[find(left)] = find(right)
        self.find = find
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        for instance, (cell, pins) in module.instances.items():
            for pin, net in pins.items():
                direction = self.direction(cell, pin)
                if direction == "output":
                    self.drivers[find(net)].append((instance, pin))
                else:
                    self.loads[find(net)].append((instance, pin))
        self.port_of = {}
        for port, (direction, bits) in module.ports.items():
            for bit in bits:
                self.port_of.setdefault(find(bit), []).append((direction, bit))

    def direction(self, cell, pin):
        table = self.directions.get(cell, {})
        if pin in table:
            return table[pin]
        base = pin.split("[")[0]
        if base in table:
            return table[base]
        raise Fault(f"no direction for pin {pin} of cell {cell}")

    def cell(self, instance):
        return self.module.instances[instance][0]

    def pin_net(self, instance, pin):
        net = self.module.instances[instance][1].get(pin)
        return None if net is None else self.find(net)

    def port_net(self, bit):
        return self.find(bit)


def output_pin(cell):
    if BUFFERS.match(cell):
        return "X", 0
    if INVERTERS.match(cell):
        return "Y", 1
    return None, None


def follow(nets, starts, engine_ports):
    """Endpoints of chain nets, each given with its inverters so far, through buffers and inverters:
    (kind, name, inverters, buffers)."""
    endpoints = []
    stack = [(net, inverters, 0) for net, inverters in starts]
    seen = set()
    while stack:
        net, inverters, buffers = stack.pop()
        if net in seen:
            raise Fault(f"net {net} is reached twice")
        seen.add(net)
        for direction, bit in nets.port_of.get(net, []):
            if direction == "output" and bit.startswith("dft_scan_out["):
                endpoints.append(("port", bit, inverters, buffers))
        for instance, pin in nets.loads[net]:
            cell = nets.cell(instance)
            output, inverting = output_pin(cell)
            if output:
                after = nets.pin_net(instance, output)
                if after is not None:
                    stack.append((after, inverters + inverting, buffers + 1 - inverting))
            elif SCAN_FLOPS.match(cell) and pin == "SCD":
                endpoints.append(("flop", instance, inverters, buffers))
            elif cell == ENGINE and pin in engine_ports:
                endpoints.append(("engine", (instance, pin), inverters, buffers))
    return endpoints


def trace_chain(nets, index, engines, spares):
    """Trace chain index of a module, through the engines' own chains where it enters one."""
    start = nets.port_net(f"dft_scan_in[{index}]")
    engine_ports = {f"dft_scan_in[{chain}]" for chain in range(4)}
    flops = 0
    inverters = 0
    buffers = 0
    route = []
    found_spares = []
    visited = set()
    starts = [(start, 0)]
    while True:
        endpoints = follow(nets, starts, engine_ports)
        if len(endpoints) != 1:
            names = ", ".join(f"{kind} {name}" for kind, name, _, _ in endpoints) or "nothing"
            last = route[-1] if route else f"dft_scan_in[{index}]"
            raise Fault(f"chain {index} is broken after {last}: its scan net reaches {names}")
        kind, name, more_inverters, more_buffers = endpoints[0]
        inverters += more_inverters
        buffers += more_buffers
        if kind == "port":
            if name != f"dft_scan_out[{index}]":
                raise Fault(f"chain {index} ends at {name}")
            return {"flops": flops, "inverters": inverters, "buffers": buffers, "route": route, "spares": found_spares}
        if kind == "flop":
            if name in visited:
                raise Fault(f"chain {index} loops back to {name}")
            visited.add(name)
            flops += 1
            route.append(name)
            if name in spares:
                found_spares.append(name)
            starts = [(nets.pin_net(name, pin), inverting) for pin, inverting in (("Q", 0), ("Q_N", 1))
                      if nets.pin_net(name, pin) is not None]
            continue
        instance, pin = name
        chain = int(pin[len("dft_scan_in["):-1])
        if instance not in engines:
            raise Fault(f"chain {index} enters {instance}, which is no known engine")
        inner = engines[instance]["chains"][chain]
        flops += inner["flops"]
        inverters += inner["inverters"]
        buffers += inner["buffers"]
        route.append(f"{instance} chain {chain}")
        starts = [(nets.pin_net(instance, f"dft_scan_out[{chain}]"), 0)]
        if starts[0][0] is None:
            raise Fault(f"chain {index}: dft_scan_out[{chain}] of {instance} is unconnected")


def reaches_only(nets, instance, allowed):
    """Whether every register that a gate's output reaches, through any logic, is one of the allowed ones."""
    stack = [instance]
    seen = set()
    while stack:
        gate = stack.pop()
        if gate in seen:
            continue
        seen.add(gate)
        cell, pins = nets.module.instances[gate]
        for pin, net in pins.items():
            if nets.direction(cell, pin) != "output":
                continue
            for load, _ in nets.loads[nets.find(net)]:
                load_cell = nets.cell(load)
                if any(re.fullmatch(pattern, load) for pattern in allowed):
                    continue
                if SCAN_FLOPS.match(load_cell) or CLOCK_GATES.match(load_cell) or load_cell == ENGINE \
                        or re.match(r"sg13g2_(dfrbp|dfrbpq|dllr|dlhq|dlhr)\w*$", load_cell) or load_cell.startswith("RM_"):
                    return False
                stack.append(load)
    return True


def trace_scan_enable(nets, spares, allowed=()):
    """Loads of dft_scan_en through buffers and inverter pairs: counts by kind, and the faults found.
    Logic whose every register is one of the allowed plain registers (the divider's clear) may load it too."""
    faults = []
    reached = set()
    engines = set()
    antennas = 0
    buffers = 0
    inverters = 0
    stack = [(nets.port_net("dft_scan_en"), 0)]
    seen = set()
    while stack:
        net, inverted = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in nets.loads[net]:
            cell = nets.cell(instance)
            output, inverting = output_pin(cell)
            if output:
                buffers += 1 - inverting
                inverters += inverting
                stack.append((nets.pin_net(instance, output), inverted ^ inverting))
            elif ANTENNAS.match(cell):
                antennas += 1
            elif inverted:
                faults.append(f"dft_scan_en reaches pin {pin} of {instance} ({cell}) inverted")
            elif (SCAN_FLOPS.match(cell) or CLOCK_GATES.match(cell)) and pin == "SCE":
                reached.add(instance)
            elif cell == ENGINE and pin == "dft_scan_en":
                engines.add(instance)
            elif allowed and reaches_only(nets, instance, allowed):
                continue
            else:
                faults.append(f"dft_scan_en reaches pin {pin} of {instance} ({cell})")
    flops = gates = 0
    for instance, (cell, pins) in nets.module.instances.items():
        if instance in spares:
            continue
        if SCAN_FLOPS.match(cell) or CLOCK_GATES.match(cell):
            if instance not in reached:
                net = nets.pin_net(instance, "SCE")
                driver = nets.drivers.get(net) if net else None
                source = f"{driver[0][0]} ({nets.cell(driver[0][0])})" if driver else "no driver"
                faults.append(f"the scan enable of {instance} ({cell}) comes from {source}, not from dft_scan_en through buffers")
            elif SCAN_FLOPS.match(cell):
                flops += 1
            else:
                gates += 1
        if cell == ENGINE and instance not in engines:
            faults.append(f"dft_scan_en does not reach {instance} through buffers")
    return {"flops": flops, "gates": gates, "engines": len(engines), "buffers": buffers, "inverters": inverters,
            "antennas": antennas}, faults


def on_clock(nets, net, port="clk"):
    """Whether a net carries the clock port behind at least one buffer and an even number of inverters, as a leaf of
    the tree does. A spare flop in an empty margin keeps its clock pin on such a leaf."""
    inversions = 0
    for depth in range(64):
        if net is None:
            return False
        root = nets.find(net)
        if any(direction != "output" and bit == port for direction, bit in nets.port_of.get(root, [])):
            return depth > 0 and inversions % 2 == 0
        drivers = nets.drivers.get(root, [])
        if len(drivers) != 1 or drivers[0][0] not in nets.module.instances:
            return False
        cell = nets.cell(drivers[0][0])
        if re.fullmatch(r"sg13g2_inv_\d+", cell):
            inversions += 1
        elif not re.fullmatch(r"sg13g2_buf_\d+", cell):
            return False
        net = nets.module.instances[drivers[0][0]][1].get("A")
    return False


def spare_in_use(nets, name):
    """Whether a spare flop has been taken into use: an input off its group's tie nets, or an output with a load."""
    group = SPARE_FLOP.fullmatch(name).group(1)
    cell, pins = nets.module.instances[name]
    for pin, (kind, _, _, _) in SPARE_TIES.items():
        if pin == "CLK" and on_clock(nets, pins.get(pin)):
            continue
        if not re.fullmatch(rf"spare_g{group}_{kind}_\d+", pins.get(pin) or ""):
            return True
    for pin, net in pins.items():
        if nets.direction(cell, pin) == "output" and (nets.loads.get(nets.find(net)) or nets.port_of.get(nets.find(net))):
            return True
    return False


def check_spares(nets, spares):
    """Faults of spare flops: each input on a tie net of the flop's own group, driven by that group's tie cell alone,
    and every output open."""
    faults = []
    for name in spares:
        group = SPARE_FLOP.fullmatch(name).group(1)
        cell, pins = nets.module.instances[name]
        for pin, (kind, role, tie_cell, tie_pin) in SPARE_TIES.items():
            net = pins.get(pin)
            if pin == "CLK" and on_clock(nets, net):
                continue
            found = re.fullmatch(rf"spare_g{group}_{kind}_(\d+)", net or "")
            tie = f"spare_g{group}_{role}_{found.group(1)}" if found else None
            drivers = []
            if net is not None:
                drivers = nets.drivers.get(nets.find(net), []) + [("port", bit) for direction, bit
                                                                  in nets.port_of.get(nets.find(net), [])
                                                                  if direction != "output"]
            tied = drivers == [(tie, tie_pin)] and tie in nets.module.instances and nets.cell(tie) == tie_cell
            if not found or not tied:
                source = ", ".join(f"{instance}/{driver_pin}" for instance, driver_pin in drivers) or "no driver"
                faults.append(f"spare flop {name}: {pin} is on {net or 'no net'} from {source}, "
                              f"not on a {kind} tie of group g{group}")
        for pin in sorted(pins):
            if nets.direction(cell, pin) != "output":
                continue
            net = nets.find(pins[pin])
            if nets.loads.get(net) or nets.port_of.get(net):
                faults.append(f"spare flop {name}: {pin} drives {pins[pin]}, where it must be open")
    return faults


def trace_module(module, directions, chains, engines, allowed=(), used_spares=False):
    """Chains and scan enable of a module. With used_spares, a spare flop that a change has taken into use is an
    ordinary chain flop, and only the others are held to their ties."""
    nets = Connectivity(module, directions)
    faults = []
    results = []
    spares = sorted(instance for instance, (cell, _) in module.instances.items()
                    if SCAN_FLOPS.match(cell) and SPARE_FLOP.fullmatch(instance))
    used = [name for name in spares if spare_in_use(nets, name)] if used_spares else []
    spares = [name for name in spares if name not in used]
    for index in range(chains):
        try:
            results.append(trace_chain(nets, index, engines, set(spares)))
        except Fault as fault:
            faults.append(str(fault))
            results.append(None)
    enable, enable_faults = trace_scan_enable(nets, set(spares), allowed)
    faults += enable_faults
    plain = sorted(instance for instance, (cell, _) in module.instances.items()
                   if re.match(r"sg13g2_(dfrbp|dfrbpq|dllr|dlhq|dlhr)\w*$", cell))
    for index, result in enumerate(results):
        for name in result["spares"] if result else []:
            faults.append(f"spare flop {name} is on chain {index}")
    faults += check_spares(nets, spares)
    scan = sum(1 for cell, _ in module.instances.values() if SCAN_FLOPS.match(cell)) - len(spares)
    chained = {step for result in results if result for step in result["route"]}
    unchained = sorted(instance for instance, (cell, _) in module.instances.items()
                       if SCAN_FLOPS.match(cell) and instance not in chained and instance not in spares)
    if unchained and not faults:
        faults.append(f"{scan} scan flops, of which {len(unchained)} are on no chain, "
                      f"such as {', '.join(unchained[:3])}")
    return {"chains": results, "enable": enable, "plain": plain, "scan": scan, "spares": len(spares), "used": used}, faults


def report(name, result, plain_patterns):
    """Print one level's chains and scan enable, and return its faults and chain lengths."""
    faults = []
    for instance in result["plain"]:
        if not any(re.fullmatch(pattern, instance) for pattern in plain_patterns):
            faults.append(f"{name}: register {instance} is not a scan flop")
    enable = result["enable"]
    print(f"{name}: {result['scan']} scan flops of its own, {result['spares']} spare flops, "
          f"{len(result['plain'])} plain registers ({', '.join(result['plain']) or 'none'})")
    if result["used"]:
        print(f"{name}: {len(result['used'])} spare flops in use, counted as chain flops "
              f"({', '.join(result['used'])})")
    print(f"{name}: dft_scan_en reaches {enable['flops']} scan flops, {enable['gates']} clock gates and "
          f"{enable['engines']} engines through {enable['buffers']} buffers and {enable['inverters']} inverters, "
          f"and {enable['antennas']} antenna diodes")
    lengths = []
    for index, chain in enumerate(result["chains"]):
        if chain is None:
            lengths.append(0)
            continue
        lengths.append(chain["flops"])
        polarity = "inverting" if chain["inverters"] % 2 else "non-inverting"
        through = [step for step in chain["route"] if " chain " in step]
        via = f", through {through[0]}" if through else ""
        print(f"{name}: chain {index} holds {chain['flops']} flops{via}, with {chain['buffers']} buffers "
              f"and {chain['inverters']} inverters ({polarity})")
        if chain["inverters"] % 2:
            faults.append(f"{name}: chain {index} inverts")
    return faults, lengths


def compare_chains(chains, reference, added):
    """Faults of a top whose chains must be the reference's but for one added flop, whose name matches added."""
    grown = [index for index, (chain, before) in enumerate(zip(chains, reference))
             if chain and before and chain["route"] != before["route"]]
    faults = []
    if not grown:
        return ["no chain differs from the reference, so the added flop is on none"]
    if len(grown) > 1:
        faults.append(f"chains {', '.join(map(str, grown))} differ from the reference, where one chain should")
    for index in grown:
        route, before = chains[index]["route"], reference[index]["route"]
        length, reference_length = chains[index]["flops"], reference[index]["flops"]
        print(f"lbist_top: chain {index} holds {length} flops against {reference_length} in the reference")
        if length != reference_length + 1:
            faults.append(f"chain {index} holds {length} flops against {reference_length} in the reference, not one more")
            continue
        position = next((place for place, step in enumerate(before) if route[place] != step), len(before))
        if route[position + 1:] != before[position:]:
            faults.append(f"chain {index} differs from the reference beyond one added flop, from place {position} on")
            continue
        after = route[position - 1] if position else "dft_scan_in"
        print(f"lbist_top: chain {index} adds {route[position]} after {after}")
        if not re.fullmatch(added, route[position]):
            faults.append(f"chain {index} adds {route[position]}, which does not match {added}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--engine", required=True, help="routed netlist of lbist_engine")
    parser.add_argument("--top", help="routed netlist of lbist_top, whose chains run through the engines")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty for pin directions")
    parser.add_argument("--lengths", required=True, help="chain lengths in hex for the testbench")
    parser.add_argument("--plain", action="append", default=[],
                        help="pattern of the only registers of the top allowed off the chains")
    parser.add_argument("--reference-top", help="routed netlist of the top that an ECO changed")
    parser.add_argument("--added", help="pattern of the one scan flop that the ECO adds to the reference's chains")
    parser.add_argument("--used-spares", action="store_true",
                        help="spare flops that the ECO took into use count as chain flops at the top")
    arguments = parser.parse_args()
    if bool(arguments.reference_top) != bool(arguments.added) or (arguments.added and not arguments.top):
        parser.error("--reference-top and --added go together, with --top")

    directions = liberty_directions(arguments.liberty)
    try:
        engine = parse_netlist(arguments.engine).get(ENGINE)
        top = parse_netlist(arguments.top).get("lbist_top") if arguments.top else None
        reference = parse_netlist(arguments.reference_top).get("lbist_top") if arguments.reference_top else None
    except Fault as fault:
        print(f"FAIL {fault}")
        return 1
    if engine is None or (arguments.top and top is None) or (arguments.reference_top and reference is None):
        print("FAIL the netlists do not hold lbist_engine and lbist_top")
        return 1

    # engine level
    directions[ENGINE] = {port: direction for port, (direction, _) in engine.ports.items()}
    engine_result, engine_faults = trace_module(engine, directions, 4, {})
    faults = [f"{ENGINE}: {fault}" for fault in engine_faults]
    more, lengths = report(ENGINE, engine_result, [])
    faults += more
    name = ENGINE

    # top level, whose chain 4d + k runs through engine d's chain k
    if top:
        engines = {}
        if all(engine_result["chains"]):
            engines = {instance: engine_result for instance, (cell, _) in top.instances.items() if cell == ENGINE}
        result, top_faults = trace_module(top, directions, 16, engines, arguments.plain, arguments.used_spares)
        faults += [f"lbist_top: {fault}" for fault in top_faults]
        for index, chain in enumerate(result["chains"]):
            entered = [step for step in chain["route"] if " chain " in step] if chain else None
            expected = f"u_engine{index // 4} chain {index % 4}"
            if chain and entered != [expected]:
                faults.append(f"lbist_top: chain {index} passes through {', '.join(entered) or 'no engine'}, not {expected}")
        more, lengths = report("lbist_top", result, arguments.plain)
        faults += more
        name = "lbist_top"

    # the chains of the top before the ECO, traced the same way
    if reference:
        before, reference_faults = trace_module(reference, directions, 16, engines, arguments.plain)
        faults += [f"reference lbist_top: {fault}" for fault in reference_faults]
        reference_lengths = [chain["flops"] if chain else 0 for chain in before["chains"]]
        print(f"reference lbist_top: {before['scan']} scan flops of its own, chains of "
              f"{', '.join(map(str, reference_lengths))} flops")
        if all(before["chains"]) and all(result["chains"]):
            faults += [f"lbist_top: {fault}" for fault in compare_chains(result["chains"], before["chains"],
                                                                         arguments.added)]

    with open(arguments.lengths, "w") as table:
        for length in lengths:
            table.write(f"{length:04x}\n")
    for fault in faults[:40]:
        print(f"FAIL {fault}")
    if len(faults) > 40:
        print(f"FAIL and {len(faults) - 40} more faults")
    print(f"{name}: {'FAIL' if faults else 'PASS'} {len(lengths)} chains traced, longest {max(lengths)} flops")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
