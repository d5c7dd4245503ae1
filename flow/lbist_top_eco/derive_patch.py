"""Derive release 2.1's patch from the patched RTL's synthesis and release 2.0's final netlist.

Both netlists are evaluated bit-parallel on the same random register states, with the host bridge's address, command
and valid registers drawn from the register reads that the patch concerns, so that every net has a value signature.
A net of the patched synthesis whose signature release 2.0 already has (or its inverse) is taken from release 2.0;
what remains is the new register's fan-in cone and the change at the return data register, which are written as gates
for the spare cells, each input with every release 2.0 net that carries its function. The layout stage picks among
those nets by distance. Sign-off's equivalence proves the result; this script only finds the candidates.
"""

import argparse
import json
import re
import sys

import numpy as np

WORDS = 64
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}


def liberty_functions(path):
    text = open(path).read()
    functions = {}
    for cell in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text):
        start = cell.end()
        end = text.find("\n  cell (", start)
        body = text[start:end if end > 0 else len(text)]
        for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s{4}\}', body, re.S):
            function = re.search(r'function\s*:\s*"([^"]*)"', pin.group(2))
            if function:
                functions.setdefault(cell.group(1), {})[pin.group(1)] = function.group(1)
    return functions


def python_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"(\w+)'", r"(~\1)", expression)
    return re.sub(r"\b([A-Z]\w*)\b", r'v["\1"]', expression)


def read_netlist(path):
    text = open(path).read()
    cells = {}
    pattern = r"^\s*(sg13g2_\w+|RM_\w+|lbist_engine|vt_monitor)\s+(\\\S+|\S+)\s*\((.*?)\);"
    for match in re.finditer(pattern, text, re.M | re.S):
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name.lstrip("\\")] = (master, pins)
    return cells


def register_name(cell):
    end = cell.find("$_")
    return cell[:end] if end > 0 else cell


def is_register(master, pins):
    return master.startswith("sg13g2_") and ("CLK" in pins or "GATE" in pins or "GATE_N" in pins)


class Evaluation:
    """Net values of one netlist; registers by name, macro outputs and undriven nets by name, as random sources."""

    def __init__(self, cells, functions, sources):
        self.cells = cells
        self.functions = functions
        self.sources = sources
        self.values = {}
        self.drivers = {}
        self.compiled = {}
        for name, (master, pins) in cells.items():
            if is_register(master, pins):
                for pin in ("Q", "Q_N"):
                    if pins.get(pin):
                        value = sources.get("register:" + register_name(name))
                        self.values[pins[pin]] = ~value if pin == "Q_N" else value
            elif master == "sg13g2_tiehi":
                self.values[pins["L_HI"]] = np.full(WORDS, np.uint64(2**64 - 1))
            elif master == "sg13g2_tielo":
                self.values[pins["L_LO"]] = np.zeros(WORDS, np.uint64)
            elif master in functions:
                for pin in functions[master]:
                    if pins.get(pin):
                        self.drivers[pins[pin]] = (name, pin)

    def value(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            if top not in self.drivers:
                self.values[top] = self.sources.get("net:" + top)
                stack.pop()
                continue
            name, pin = self.drivers[top]
            master, pins = self.cells[name]
            inputs = [n for p, n in pins.items() if p not in self.functions[master]]
            missing = [n for n in inputs if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            v = {p: self.values[n] for p, n in pins.items() if p not in self.functions[master]}
            key = (master, pin)
            if key not in self.compiled:
                self.compiled[key] = compile(python_expression(self.functions[master][pin]), master, "eval")
            self.values[top] = eval(self.compiled[key])
            stack.pop()
        return self.values[net]

    def all_values(self):
        for net in list(self.drivers):
            self.value(net)
        return self.values


class Sources:
    """The same random value for a name in both netlists, with the host bridge's registers drawn from reads."""

    def __init__(self, seed):
        self.seed = seed
        self.cache = {}
        rng = np.random.default_rng(seed)
        lanes = WORDS * 64
        # every register address, the STATUS address often, and any address at all
        defined = list(range(0x08)) + list(range(0x10, 0x14))
        address = np.where(rng.integers(0, 4, lanes) == 0, rng.integers(0, 256, lanes),
                           rng.choice(defined + [0x01] * len(defined), lanes))
        command = rng.integers(0, 16, lanes)
        valid = rng.integers(0, 2, lanes)
        for bit in range(8):
            self.cache[f"register:u_host_bridge.host_address_q[{bit}]"] = pack((address >> bit) & 1)
        for bit in range(4):
            self.cache[f"register:u_host_bridge.host_command_q[{bit}]"] = pack((command >> bit) & 1)
        self.cache["register:u_host_bridge.host_valid_q"] = pack(valid)

    def get(self, key):
        if key not in self.cache:
            digest = sum(ord(c) * (i + 1) * 131 for i, c in enumerate(key)) % (2**31)
            rng = np.random.default_rng([self.seed, digest, len(key)])
            self.cache[key] = rng.integers(0, 2**63, WORDS, dtype=np.int64).view(np.uint64) ^ \
                (rng.integers(0, 2, WORDS, dtype=np.int64).view(np.uint64) << np.uint64(63))
        return self.cache[key]


def pack(bits):
    return np.packbits(bits.astype(np.uint8).reshape(WORDS, 64), axis=1).view(">u8").astype(np.uint64).reshape(WORDS)


def tcl(value):
    """A value as a Tcl dict or list of braced words; names hold brackets and dollars, never braces."""
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl(k)} {tcl(v)}" for k, v in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl(v) for v in value) + "}"
    text = str(value)
    if "{" in text or "}" in text:
        sys.exit(f"derive: a name holds a brace: {text}")
    return "{" + text + "}"


def net_name(net):
    return net[1:] if net.startswith("\\") else net


def signature(value):
    return value.tobytes()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="release 2.0's final netlist")
    parser.add_argument("--patched", required=True, help="the patched RTL's synthesis")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--spare-kinds", required=True, help="spare masters by kind, as JSON")
    parser.add_argument("--out", required=True, help="the patch as JSON; a Tcl dict goes beside it as .tcl")
    parser.add_argument("--seeds", type=int, default=3)
    parser.add_argument("--revision-bits", type=int, nargs="*", default=[],
                        help="revision bits that move from their tie-low to their tie-high cell")
    args = parser.parse_args()

    functions = liberty_functions(args.liberty)
    base = read_netlist(args.base)
    patched = read_netlist(args.patched)
    spare_kinds = json.loads(args.spare_kinds)

    # the revision change is made on release 2.0's netlist first, so that only the new function differs
    for bit in args.revision_bits:
        low = base.get(f"u_registers.u_revision.g_bit[{bit}].u_low")
        high = base.get(f"u_registers.u_revision.g_bit[{bit}].u_high")
        if low is None or high is None:
            sys.exit(f"derive: no tie cells for revision bit {bit}")
        low_net, high_net = low[1]["L_LO"], high[1].get("L_HI")
        if not high_net:
            high_net = high[1]["L_HI"] = f"revision_high_{bit}"
        moved = 0
        for name, (master, pins) in base.items():
            if master.startswith("sg13g2_tie"):
                continue
            for pin, net in pins.items():
                if net == low_net and pin not in OUTPUT_PINS:
                    pins[pin] = high_net
                    moved += 1
        if not moved:
            sys.exit(f"derive: revision bit {bit}'s tie-low net has no load")
        print(f"derive: revision bit {bit}: {moved} loads from {low_net} to {high_net}")
    kind_of = {master.rsplit("_", 1)[0]: kind for kind, master in spare_kinds.items()}

    base_registers = {register_name(n) for n, (m, p) in base.items() if is_register(m, p)}
    new_registers = [n for n, (m, p) in patched.items() if is_register(m, p) and register_name(n) not in base_registers]
    if len(new_registers) != 1:
        sys.exit(f"derive: the patched synthesis adds {len(new_registers)} registers, not one: {new_registers}")
    register = new_registers[0]
    register_q = patched[register][1]["Q"]

    evaluations = []
    for seed in range(1, args.seeds + 1):
        sources = Sources(seed)
        pair = (Evaluation(base, functions, sources), Evaluation(patched, functions, sources))
        for evaluation in pair:
            evaluation.all_values()
        evaluations.append(pair)

    base_by_signature = {}
    for net in list(evaluations[0][0].values):
        base_by_signature.setdefault(b"".join(signature(e[0].value(net)) for e in evaluations), []).append(net)

    def base_nets(net, inverted=False):
        values = [~e[1].value(net) if inverted else e[1].value(net) for e in evaluations]
        key = b"".join(signature(v) for v in values)
        return sorted(net_name(n) for n in base_by_signature.get(key, []) if not n.startswith("spare_"))

    # the new register's fan-in cone, down to nets that release 2.0 has or to the register itself
    drivers = {}
    for name, (master, pins) in patched.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
    gates = []
    named = {register_q: "register"}

    def take(net):
        if net in named:
            return {"net": named[net]}
        found = base_nets(net)
        if found:
            return {"nets": found}
        name = drivers.get(net)
        master, pins = patched[name]
        kind = kind_of.get(master.rsplit("_", 1)[0])
        if kind is None:
            sys.exit(f"derive: {name} ({master}) in the new register's cone has no spare kind")
        inputs = {pin: take(n) for pin, n in pins.items() if pin not in OUTPUT_PINS}
        label = f"{kind}_{len(gates)}"
        output = next(pin for pin in pins if pin in OUTPUT_PINS)
        gates.append({"name": label, "kind": kind, "output": output, "inputs": inputs, "from": name})
        named[net] = label
        return {"net": label}

    register_d = take(patched[register][1]["D"])

    # the return data register bits whose next state differs, each as release 2.0's value or the new register
    q_values = [e[1].value(register_q) for e in evaluations]
    read_changes = []
    for name, (master, pins) in sorted(patched.items()):
        if not is_register(master, pins) or name == register:
            continue
        base_cell = base.get(name)
        if base_cell is None:
            continue
        new_d = [e[1].value(pins["D"]) for e in evaluations]
        old_d = [e[0].value(base_cell[1]["D"]) for e in evaluations]
        if all((n == o).all() for n, o in zip(new_d, old_d)):
            continue
        difference = [n ^ o for n, o in zip(new_d, old_d)]
        selects = []
        for net in list(evaluations[0][0].values):
            if net.startswith("spare_"):
                continue
            select = [e[0].value(net) for e in evaluations]
            if all(((s & q) ^ (s & o)) .tobytes() == d.tobytes() and (s & o).tobytes() == bytes(len(d.tobytes()))
                   for s, q, o, d in zip(select, q_values, old_d, difference)) and \
               all(((n & s) ^ (q & s)).tobytes() == bytes(len(n.tobytes())) for n, s, q in zip(new_d, select, q_values)):
                selects.append(net)
        if not selects:
            sys.exit(f"derive: no release 2.0 net selects the new register at {name}")
        read_changes.append({"register": name, "pin": "D", "old": net_name(base_cell[1]["D"]),
                             "select": sorted(net_name(n) for n in selects),
                             "kind": "mux2", "note": "select low keeps release 2.0's next state, high takes the new "
                             "register, and release 2.0's next state is 0 wherever the select is high"})

    patch = {"register": register, "register_d": register_d, "gates": gates, "reads": read_changes,
             "seeds": args.seeds, "lanes": WORDS * 64}
    with open(args.out, "w") as out:
        json.dump(patch, out, indent=2)
        out.write("\n")
    with open(args.out.rsplit(".", 1)[0] + ".tcl", "w") as out:
        out.write(f"set patch {tcl(patch)}\n")
    print(f"derive: new register {register}, {len(gates)} cone gates, {len(read_changes)} read path changes")
    for gate in gates:
        print(f"derive: {gate['name']} ({gate['kind']}, from {gate['from']}) inputs "
              + ", ".join(f"{pin}={value.get('net') or value['nets'][0] + ' +' + str(len(value['nets']) - 1)}"
                          for pin, value in gate["inputs"].items()))
    for change in read_changes:
        print(f"derive: {change['register']}/D = mux2(S={change['select'][0]} +{len(change['select']) - 1}, "
              f"A0={change['old']}, A1=register)")


if __name__ == "__main__":
    main()
