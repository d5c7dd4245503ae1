#!/usr/bin/env python3
"""Writes a small census run of a design in the shape of the real one, good and with one fault in each copy.

The good run has every unit, activity and report, and a gate ahead of each domain's engine and station that closes
in the idle run and, but for domain 0's, in the run of domain 0 alone. Planted faults: the top's idle activity file is
missing; a line of the top's workload report has a value that is no number; the monitor is missing from the top; the
engine's idle activity names a third of its pins, and the power analysis took only those; the gates of domains 1 and
2 clock each other's engine; the top's idle cells draw 40 mW; domain 3's station draws 1 mW while its gate is closed;
domain 2's gate stays open in the idle run."""

import json
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
import power_census  # noqa: E402

FLOP = "sg13g2_dfrbpq_1"
BUFFER = "sg13g2_buf_2"
DURATION = 1_000_000
PERIOD = 10_000
TOP_MW = 50.0
IDLE_MW = 20.0
ENGINE_MW = 10.0
QUIET_MW = 0.01
GATE = "sg13g2_slgcp_1"

ACTIVITIES = {"lbist_top": {"workload": "lbist_top_tb", "idle": "power_idle_top_tb", "domain": "power_domain_top_tb"},
              "lbist_engine": {"workload": "lbist_engine_tb", "idle": "power_idle_engine_tb",
                               "gated": "power_idle_engine_tb"}}


def flop(name, clock, data, output):
    return (FLOP, name, [("CLK", clock), ("D", data), ("Q", output)])


def gate_name(d):
    return f"g_domain_clock[{d}].u_domain_clock.u_gate.u_cell"


def top_cells(crossed=False):
    cells = [(BUFFER, "clkbuf_0", [("A", "clk"), ("X", "clk_leaf")])]
    for d in range(4):
        cells.append((GATE, gate_name(d), [("CLK", "clk_leaf"), ("GATE", f"enable{d}"), ("GCLK", f"gclk{d}")]))
        cells.append((BUFFER, f"clkbuf_gate{d}", [("A", f"gclk{d}"), ("X", f"gclk_leaf{d}")]))
        engine_clock = {1: 2, 2: 1}.get(d, d) if crossed else d
        cells.append(("lbist_engine", f"u_engine{d}", [("clk", f"gclk_leaf{engine_clock}"), ("ctl_start", f"start{d}"),
                                                      ("ctl_busy", f"busy{d}")]))
        cells.append(flop(f"u_retime{d}.chan_out_q[0]$_DFF_P_", f"gclk_leaf{d}", f"busy{d}", f"chan{d}"))
        cells.append(flop(f"u_loader{d}.word_q$_DFF_P_", "clk_leaf", f"chan{d}", f"start{d}"))
    cells.append(("RM_IHPSG13_1P_512x64_c2_bm_bist", "u_record_ram0.u_macro", [("A_CLK", "clk_leaf")]))
    cells.append(("vt_monitor", "u_monitor", [("clk", "mon_clk")]))
    cells.append(flop("u_monitor_if.divider_q[1]$_DFF_P_", "clk_leaf", "chan0", "mon_clk"))
    cells.append(flop("u_scheduler.state_q$_DFF_P_", "clk_leaf", "chan1", "state"))
    cells.append((BUFFER, "hold1", [("A", "state"), ("X", "state_late")]))
    return cells


def engine_cells():
    return [(BUFFER, "clkbuf_0", [("A", "clk"), ("X", "clk_leaf")]),
            flop("u_control.busy_q$_DFF_P_", "clk_leaf", "ctl_start", "ctl_busy")] + \
        [flop(f"u_bank{b}.prpg_q[0]$_DFF_P_", "clk_leaf", "ctl_start", f"prpg{b}") for b in range(4)]


def verilog(module, ports, cells):
    lines = [f"module {module} ({', '.join(name for name, _ in ports)});"]
    lines += [f"  {direction} {name};" for name, direction in ports]
    for cell, name, pins in cells:
        escaped = f"\\{name} " if any(char in name for char in ".[]$") else name
        connections = ", ".join(f".{pin}({net})" for pin, net in pins)
        lines.append(f"  {cell} {escaped} ({connections});")
    return "\n".join(lines + ["endmodule", ""])


def gated_cells(d):
    # the cells that stand still while domain d's gate is closed
    return {gate_name(d), f"clkbuf_gate{d}", f"u_retime{d}.chan_out_q[0]$_DFF_P_"}


def activity(cells, ports, busy, open_gates):
    nets = {}
    for net in [net for _, _, pins in cells for _, net in pins] + ports:
        gated = net.startswith(("gclk", "enable", "chan", "busy"))
        if net in ("clk", "clk_leaf") or (net.startswith("gclk") and int(net[-1]) in open_gates):
            nets[net] = (DURATION // 2, DURATION // 2, 0, 2 * DURATION // PERIOD)
        elif gated and int(net[-1]) not in open_gates:
            nets[net] = (DURATION, 0, 0, 0)
        elif net.startswith("busy") and int(net[-1]) in open_gates:
            nets[net] = (DURATION - busy, busy, 0, 2)
        else:
            nets[net] = (DURATION // 2, DURATION // 2, 0, 10)
    return nets


def power_table(cells, total_mw, quiet=(), loud=()):
    # the cells in quiet draw QUIET_MW, those in loud 1 mW, and the other cells share the rest of total_mw
    fixed = len(quiet) * QUIET_MW + len(loud) * 1.0
    share = (total_mw - fixed) / 1e3 / sum(1 for cell, name, _ in cells
                                           if cell != "lbist_engine" and name not in quiet and name not in loud)
    lines = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    for cell, name, _ in cells:
        power = 0.0 if cell == "lbist_engine" else share
        if name in quiet:
            power = QUIET_MW / 1e3
        if name in loud:
            power = 1.0 / 1e3
        lines.append(f"{name}\t{cell}\t{power * 0.8!r}\t{power * 0.2!r}\t0.0\t{power!r}")
    return "\n".join(lines) + "\n"


def write_run(root, drop_monitor=False, few_pins=False, crossed=False, idle_mw=IDLE_MW, loud_station=None,
              open_in_idle=()):
    designs = {"lbist_top": ([("clk", "input")], [c for c in top_cells(crossed) if not (drop_monitor and
                                                                                        c[1] == "u_monitor")]),
               "lbist_engine": ([("clk", "input"), ("ctl_start", "input"), ("ctl_busy", "output")], engine_cells())}
    for level, (ports, cells) in designs.items():
        folder = root / "build" / level
        folder.mkdir(parents=True)
        stage = "10_eco" if level == "lbist_top" else "9_final"
        (folder / f"{stage}.v").write_text(verilog(level, ports, cells))
        netlist = power_census.Netlist(folder / f"{stage}.v", level)
        report = root / "signoff" / level / "report.json"
        report.parent.mkdir(parents=True)
        figure = TOP_MW + 4 * ENGINE_MW if level == "lbist_top" else ENGINE_MW
        report.write_text(json.dumps({"figures": {"power_mw": figure}}))
        for name, bench in ACTIVITIES[level].items():
            busy = {"workload": DURATION // 4, "domain": DURATION // 2}.get(name, 0)
            open_gates = {"workload": {0, 1, 2, 3}, "domain": {0}}.get(name, set(open_in_idle))
            nets = activity(cells, [port for port, _ in ports], busy, open_gates)
            if few_pins and level == "lbist_engine" and name == "idle":
                nets = {net: value for net, value in nets.items() if net in ("clk", "clk_leaf")}
            saif = root / "run" / "activity" / f"{level}_{name}.saif"
            saif.parent.mkdir(parents=True, exist_ok=True)
            power_census.write_saif(saif, netlist, nets, DURATION, f"{bench}/dut")
            power = root / "run" / "power" / f"{level}_{name}"
            power.parent.mkdir(parents=True, exist_ok=True)
            total_mw = {"lbist_top": TOP_MW, "lbist_engine": ENGINE_MW}[level] * (0.0005 if name == "gated" else 1)
            quiet, loud = set(), set()
            if level == "lbist_top" and name in ("idle", "domain"):
                total_mw = idle_mw if name == "idle" else TOP_MW
                for d in set(range(4)) - open_gates:
                    quiet |= gated_cells(d)
                if name == "idle" and loud_station is not None:
                    loud = {f"u_retime{loud_station}.chan_out_q[0]$_DFF_P_"}
                    quiet -= loud
            power.with_suffix(".tsv").write_text(power_table(cells, total_mw, quiet, loud))
            connected = netlist.connected_pins()
            annotated = connected if not (few_pins and level == "lbist_engine" and name == "idle") else 4
            log = f"census: pins {connected} annotated {annotated}\ncensus: {name} done\n"
            power.with_suffix(".log").write_text(log)


def main():
    out = Path(sys.argv[1])
    shutil.rmtree(out, ignore_errors=True)
    write_run(out / "good")

    write_run(out / "missing_activity")
    (out / "missing_activity" / "run" / "activity" / "lbist_top_idle.saif").unlink()

    write_run(out / "unparsable_report")
    table = out / "unparsable_report" / "run" / "power" / "lbist_top_workload.tsv"
    lines = table.read_text().splitlines()
    lines[3] = "\t".join(lines[3].split("\t")[:3] + ["0.0x1", "0.0", "0.001"])
    table.write_text("\n".join(lines) + "\n")

    write_run(out / "missing_unit", drop_monitor=True)
    write_run(out / "few_pins", few_pins=True)
    write_run(out / "crossed_gates", crossed=True)
    write_run(out / "idle_over", idle_mw=40.0)
    write_run(out / "closed_over", loud_station=3)
    write_run(out / "gate_open", open_in_idle=(2,))


if __name__ == "__main__":
    main()
