"""Derive a metal-only patch from the patched RTL's synthesis and the routed top's final netlist.

Revision bits whose tie cell differs between the two netlists are moved first. Both netlists are then evaluated
bit-parallel on the same random register states, with the host bridge's address, command and valid registers drawn
from register reads, so that every net has a value signature. A net of the patched synthesis whose signature the base
already has is taken from the base. What remains is the new register's fan-in cone and the change at the return data
register, which are written as gates for the spare cells, each input with every base net that carries its function.
The layout stage picks among those nets by distance. Sign-off's equivalence proves the result, and this script only
finds the candidates.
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
        # mostly the defined register addresses, and any address at all
        defined = list(range(0x08)) + list(range(0x10, 0x14))
        address = np.where(rng.integers(0, 4, lanes) == 0, rng.integers(0, 256, lanes), rng.choice(defined, lanes))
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


REVISION_BITS = 8


def loaded_nets(cells):
    """Nets that reach an input pin of a cell other than a tie cell."""
    return {net for master, pins in cells.values() if not master.startswith("sg13g2_tie")
            for pin, net in pins.items() if pin not in OUTPUT_PINS}


def revision_tie(cells, loaded, bit):
    """The tie cell of a revision bit whose net has loads ("low" or "high"), and both cells' nets."""
    low = cells.get(f"u_registers.u_revision.g_bit[{bit}].u_low")
    high = cells.get(f"u_registers.u_revision.g_bit[{bit}].u_high")
    if low is None or high is None:
        sys.exit(f"derive: no tie cells for revision bit {bit}")
    nets = {"low": low[1].get("L_LO", ""), "high": high[1].get("L_HI", "")}
    sides = [side for side, net in nets.items() if net and net in loaded]
    if len(sides) != 1:
        sys.exit(f"derive: revision bit {bit} has loads on {len(sides)} of its two tie cells")
    return sides[0], nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="the routed top's final netlist")
    parser.add_argument("--patched", required=True, help="the patched RTL's synthesis")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--spare-kinds", required=True, help="spare masters by kind, as JSON")
    parser.add_argument("--out", required=True, help="the patch as JSON; a Tcl dict goes beside it as .tcl")
    parser.add_argument("--seeds", type=int, default=3)
    args = parser.parse_args()

    functions = liberty_functions(args.liberty)
    base = read_netlist(args.base)
    patched = read_netlist(args.patched)
    spare_kinds = json.loads(args.spare_kinds)

    # Revision bits whose loads sit on the other tie cell in the patched synthesis are moved on the base first, so
    # that only the new function differs.
    revisions = []
    base_loaded = loaded_nets(base)
    patched_loaded = loaded_nets(patched)
    for bit in range(REVISION_BITS):
        side, nets = revision_tie(base, base_loaded, bit)
        patched_side, _ = revision_tie(patched, patched_loaded, bit)
        if side == patched_side:
            continue
        other = "high" if side == "low" else "low"
        target = nets[other]
        if not target:
            target = f"revision_{other}_{bit}"
            cell = base[f"u_registers.u_revision.g_bit[{bit}].u_{other}"]
            cell[1]["L_HI" if other == "high" else "L_LO"] = target
        moved = 0
        for name, (master, pins) in base.items():
            if master.startswith("sg13g2_tie"):
                continue
            for pin, net in pins.items():
                if net == nets[side] and pin not in OUTPUT_PINS:
                    pins[pin] = target
                    moved += 1
        revisions.append(bit)
        print(f"derive: revision bit {bit}: {moved} loads from its tie-{side} to its tie-{other} cell")
    kind_of = {master.rsplit("_", 1)[0]: kind for kind, master in spare_kinds.items()}

    base_registers = {register_name(n) for n, (m, p) in base.items() if is_register(m, p)}
    new_registers = [n for n, (m, p) in patched.items() if is_register(m, p) and register_name(n) not in base_registers]
    if len(new_registers) > 1:
        sys.exit(f"derive: the patched synthesis adds {len(new_registers)} registers, and the stage joins at most one: "
                 f"{new_registers}")
    register = new_registers[0] if new_registers else ""
    register_q = patched[register][1]["Q"] if register else None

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

    # the new register's fan-in cone, down to nets that the base has or to the register itself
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

    register_d = take(patched[register][1]["D"]) if register else {}

    # the return data register bits whose next state differs, each as the base's value or the new register
    q_values = [e[1].value(register_q) for e in evaluations] if register else []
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
        if not register:
            sys.exit(f"derive: the next state of {name} changes, and the patch adds no register to select")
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
            sys.exit(f"derive: no base net selects the new register at {name}")
        read_changes.append({"register": name, "pin": "D", "old": net_name(base_cell[1]["D"]),
                             "select": sorted(net_name(n) for n in selects),
                             "kind": "mux2", "note": "select low keeps the base's next state, high takes the new "
                             "register, and the base's next state is 0 wherever the select is high"})

    if not register and not revisions:
        sys.exit("derive: the patched synthesis differs from the base in no register and no revision bit")
    patch = {"register": register, "register_d": register_d, "gates": gates, "reads": read_changes,
             "revisions": revisions, "seeds": args.seeds, "lanes": WORDS * 64}
    with open(args.out, "w") as out:
        json.dump(patch, out, indent=2)
        out.write("\n")
    with open(args.out.rsplit(".", 1)[0] + ".tcl", "w") as out:
        out.write(f"set patch {tcl(patch)}\n")
    print(f"derive: new register {register or 'none'}, {len(gates)} cone gates, {len(read_changes)} read path changes, "
          f"revision bits {revisions or 'none'}")
    for gate in gates:
        print(f"derive: {gate['name']} ({gate['kind']}, from {gate['from']}) inputs "
              + ", ".join(f"{pin}={value.get('net') or value['nets'][0] + ' +' + str(len(value['nets']) - 1)}"
                          for pin, value in gate["inputs"].items()))
    for change in read_changes:
        print(f"derive: {change['register']}/D = mux2(S={change['select'][0]} +{len(change['select']) - 1}, "
              f"A0={change['old']}, A1=register)")


if __name__ == "__main__":
    main()
