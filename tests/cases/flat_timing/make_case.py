#!/usr/bin/env python3
"""Writes a small two-level design in the shape of the real one, with its netlists and parasitics, into a folder.

Planted faults: a chain of delay cells in front of each block's input register misses setup at the slow corner; the
register that samples the monitor's alarm is clocked through delay cells, so that the fast view's 1.0 ns misses hold at
the slow corner while the slow view's 6.0 ns passes there; the block's SPEF leaves out one net, once in each instance;
and the register that captures u_engine1's output is clocked through a delay cell, over 0.3 ns after the block's edge
registers."""

import sys
from pathlib import Path

INPUT_CHAIN = 16
ALARM_CLOCK_CHAIN = 3
INPUT_HOLD_CHAIN = 6
FLOP = "sg13g2_dfrbpq_1"
DELAY = "sg13g2_dlygate4sd3_1"
LEFT_OUT = "mid"


class Module:
    def __init__(self, name, ports):
        self.name = name
        self.ports = ports
        self.instances = []

    def add(self, name, cell, pins):
        self.instances.append((name, cell, pins))

    def verilog(self):
        lines = [f"module {self.name} ({', '.join(name for name, _ in self.ports)});"]
        for name, direction in self.ports:
            lines.append(f"  {direction} {name};")
        nets = sorted({net for _, _, pins in self.instances for net in pins.values()} - {name for name, _ in self.ports})
        for net in nets:
            lines.append(f"  wire {net};")
        for name, cell, pins in self.instances:
            buses = {}
            for pin, net in pins.items():
                base, _, bit = pin.partition("[")
                buses.setdefault(base, {})[int(bit[:-1]) if bit else None] = net
            connections = []
            for base, bits in buses.items():
                if None in bits:
                    connections.append(f".{base}({bits[None]})")
                else:
                    connections.append(f".{base}({{{', '.join(bits[bit] for bit in sorted(bits, reverse=True))}}})")
            lines.append(f"  {cell} {name} ({', '.join(connections)});")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"

    def spef(self, outputs, left_out=()):
        """Star RC for each net: 10 ohm from the driver to each load, 2 fF at each node."""
        nets = {}
        for name, direction in self.ports:
            nets.setdefault(name, []).append((name, "I" if direction == "input" else "O", True))
        for name, cell, pins in self.instances:
            for pin, net in pins.items():
                drives = pin in outputs.get(cell, ())
                nets.setdefault(net, []).append((f"{name}:{pin}", "O" if drives else "I", False))
        lines = ['*SPEF "ieee 1481-1999"', f'*DESIGN "{self.name}"', '*DATE "0"', '*VENDOR "case"', '*PROGRAM "case"',
                 '*VERSION "1"', '*DESIGN_FLOW "NAME_SCOPE LOCAL"', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []",
                 "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", "", "*PORTS"]
        lines += [f"{name} {'I' if direction == 'input' else 'O'}" for name, direction in self.ports]
        for net, nodes in sorted(nets.items()):
            if net in left_out:
                continue
            # a port that drives a net is its source, and a port that a net drives is its load
            driver = next((node for node in nodes if (node[2] and node[1] == "I") or (not node[2] and node[1] == "O")),
                          nodes[0])
            lines += ["", f"*D_NET {net} {0.002 * len(nodes):.4f}", "*CONN"]
            for node, direction, port in nodes:
                lines.append(f"{'*P' if port else '*I'} {node} {direction}")
            lines.append("*CAP")
            lines += [f"{index + 1} {node} 0.002" for index, (node, _, _) in enumerate(nodes)]
            loads = [node for node in nodes if node is not driver]
            if loads:
                lines.append("*RES")
                lines += [f"{index + 1} {driver[0]} {node} 10" for index, (node, _, _) in enumerate(loads)]
            lines.append("*END")
        return "\n".join(lines) + "\n"


OUTPUTS = {FLOP: ("Q",), DELAY: ("X",), "sg13g2_inv_1": ("Y",), "sg13g2_xor2_1": ("X",), "sg13g2_tiehi": ("L_HI",),
           "lbist_engine": ("chan_out",), "vt_monitor": ("alarm", "valid") + tuple(f"code[{bit}]" for bit in range(12))}


def flop(module, name, clock, data, out):
    module.add(name, FLOP, {"CLK": clock, "D": data, "RESET_B": "one", "Q": out})


def main():
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)

    # block: input register behind a chain of delay cells, output register after it
    block = Module("lbist_engine", [("clk", "input"), ("chan_in", "input"), ("chan_out", "output")])
    block.add("u_tie", "sg13g2_tiehi", {"L_HI": "one"})
    previous = "chan_in"
    for index in range(INPUT_CHAIN):
        block.add(f"u_delay{index}", DELAY, {"A": previous, "X": f"chain{index}"})
        previous = f"chain{index}"
    flop(block, "u_in_q", "clk", previous, LEFT_OUT)
    flop(block, "u_out_q", "clk", LEFT_OUT, "chan_out")

    # top: two block instances, a clock divider for the monitor, and the monitor's registers
    top = Module("lbist_top", [("clk", "input"), ("din", "input"), ("dout", "output")])
    top.add("u_tie", "sg13g2_tiehi", {"L_HI": "one"})
    flop(top, "u_launch", "clk", "din", "launch")
    for index in range(2):
        top.add(f"u_engine{index}", "lbist_engine", {"clk": "clk", "chan_in": "launch", "chan_out": f"engine{index}"})
    flop(top, "u_capture0", "clk", "engine0", "dout")
    top.add("u_capture1_clock", DELAY, {"A": "clk", "X": "capture1_clock"})
    flop(top, "u_capture1", "capture1_clock", "engine1", "captured1")
    flop(top, "u_divider0", "clk", "divider0_next", "divider0")
    top.add("u_divider_inv", "sg13g2_inv_1", {"A": "divider0", "Y": "divider0_next"})
    top.add("u_divider_xor", "sg13g2_xor2_1", {"A": "divider0", "B": "mon_clk", "X": "divider1_next"})
    flop(top, "u_divider1", "clk", "divider1_next", "mon_clk")
    flop(top, "u_start", "clk", "din", "start")
    flop(top, "u_select0", "clk", "din", "select0")
    flop(top, "u_select1", "clk", "din", "select1")
    # the monitor's inputs pass delay cells for its 1.0 ns of hold, as in the real design
    for name in ("start", "select0", "select1"):
        previous = name
        for index in range(INPUT_HOLD_CHAIN):
            top.add(f"u_{name}_hold{index}", DELAY, {"A": previous, "X": f"{name}_hold{index}"})
            previous = f"{name}_hold{index}"
    monitor = {"clk": "mon_clk", "start": f"start_hold{INPUT_HOLD_CHAIN - 1}",
               "select[0]": f"select0_hold{INPUT_HOLD_CHAIN - 1}", "select[1]": f"select1_hold{INPUT_HOLD_CHAIN - 1}",
               "alarm": "alarm", "valid": "valid"}
    monitor.update({f"code[{bit}]": f"code{bit}" for bit in range(12)})
    top.add("u_monitor", "vt_monitor", monitor)
    previous = "clk"
    for index in range(ALARM_CLOCK_CHAIN):
        top.add(f"u_alarm_clock{index}", DELAY, {"A": previous, "X": f"alarm_clock{index}"})
        previous = f"alarm_clock{index}"
    flop(top, "u_alarm_q", previous, "alarm", "alarm_captured")

    (folder / "lbist_engine.v").write_text(block.verilog())
    (folder / "lbist_top.v").write_text(top.verilog())
    (folder / "lbist_engine.spef").write_text(block.spef(OUTPUTS, left_out=(LEFT_OUT,)))
    (folder / "lbist_top.spef").write_text(top.spef(OUTPUTS))


if __name__ == "__main__":
    main()
