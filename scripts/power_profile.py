#!/usr/bin/env python3
# Workload power profile

import argparse
import collections
import json
import math
import re
import sys
import tomllib
from pathlib import Path

# Relative tolerance for every reconciliation against the sign-off report
TOLERANCE = 1e-4

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
INPUT_PINS = {"A", "A1", "A2", "A3", "B", "B1", "B2", "B3", "C", "C1", "C2", "CI", "D", "E", "CLK",
              "SE", "SI", "ENA", "SETN", "RESETN", "clk", "ce_in", "we_in", "addr_in", "wd_in"}
CLOCK_PINS = {"CLK", "clk"}
KEPT_PINS = {"CLK", "clk", "D", "Q", "QN", "ce_in"}
EMPTY_CELLS = ("FILLER", "TAPCELL", "DECAP")
NAMED_GROUPS = {"spare_": "spare cells", "scan_lockup_": "scan lockups"}
SHARE_BINS = ("0", "<1%", "<10%", "<50%", ">=50%")
CLASSES = ("clock buffers", "clock gates", "flop clock pin", "flop data", "flop unsplit",
           "flop output", "combinational", "hold buffers", "repair buffers", "SRAM Liberty",
           "SRAM fixed", "leakage")


class Failure(Exception):
    pass


def progress(message):
    print(f"power_profile: {message}", file=sys.stderr, flush=True)


def need(path):
    if not path.is_file():
        raise Failure(f"missing file {path}")
    return path


def base(cell):
    return re.sub(r"_ASAP7_75t_\w+$", "", cell)


# Units named here are split one level down, as unit.part
SPLIT_UNITS = set()


def top_unit(name):
    named = [unit for prefix, unit in NAMED_GROUPS.items() if name.startswith(prefix)]
    if named:
        return named[0]
    parts = name.split(".")
    unit = re.sub(r"\[\d+\]$", "", parts[0])
    if unit in SPLIT_UNITS and len(parts) > 2:
        return f"{unit}.{parts[1]}"
    return unit


def same(ours, theirs, what):
    if ours != theirs:
        extra = sorted(ours ^ theirs)
        raise Failure(f"{what} differ in {len(extra)} instances, such as {extra[0]}")


def close(a, b, floor=1e-9):
    return abs(a - b) <= TOLERANCE * max(abs(a), abs(b)) + floor


def share_bin(share):
    limits = ((0.01, "<1%"), (0.1, "<10%"), (0.5, "<50%"))
    return "0" if share == 0 else next((b for limit, b in limits if share < limit), ">=50%")


# Sign-off report and configuration

def read_report(run):
    path = need(run / "report.json")
    try:
        check = json.loads(path.read_text())["checks"]["power"]
        keys = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                "macro_power_mw", "workload_ns")
        total = next(item["text"] for item in check["items"] if item["name"] == "total")
        return {key: float(check["figures"][key]["value"]) for key in keys}, total
    except (KeyError, TypeError, ValueError, StopIteration, json.JSONDecodeError) as error:
        raise Failure(f"{path}: no power figures or total ({error!r})")


def read_macro_figures(config):
    try:
        table = tomllib.loads(need(config).read_text())["power"]["macro_mw"]
        return {cell: float(value) for cell, value in table.items()}
    except (KeyError, TypeError, ValueError, tomllib.TOMLDecodeError) as error:
        raise Failure(f"{config}: no power.macro_mw table ({error})")


def read_run_log(run):
    path = need(run / "activity" / "run.log")
    text = path.read_text()
    clocks = re.findall(r"^SIGNOFF clock (\S+) ([\d.]+) (\d+)$", text, re.M)
    cycles = re.search(r"^FIGURE cycles (\d+)$", text, re.M)
    if not clocks or not cycles or len(clocks) != text.count("SIGNOFF clock"):
        raise Failure(f"{path}: missing or unparsed SIGNOFF clock or FIGURE cycles lines")
    return {name: (float(period), int(edges)) for name, period, edges in clocks}, int(cycles[1])


def read_groups(run):
    for log in ("power.log", "clocks.log"):
        path = need(run / "power" / log)
        text = path.read_text()
        if "SCRIPT FINISHED" not in text:
            raise Failure(f"{path}: the timer script did not finish")
    found = re.findall(r"^GROUP (\w+) (\S+)$", text, re.M)
    groups = {name: group for group, name in reversed(found)}
    registers = dict(re.findall(r"^CLOCK (\S+) \S+ (\d+)$", text, re.M))
    if not groups or not registers:
        raise Failure(f"{path}: no GROUP or CLOCK lines")
    return groups, {clock: int(count) for clock, count in registers.items()}


# Per-instance power, streamed

def read_instances(run):
    path = need(run / "power" / "instances.tsv")
    power, sums = {}, [0.0, 0.0, 0.0, 0.0]
    with path.open() as stream:
        if stream.readline().split() != ["instance", "cell", "internal_w", "switching_w",
                                         "leakage_w", "total_w"]:
            raise Failure(f"{path}: unexpected header")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                values = []
            if len(values) != 4 or len(fields) != 6 or not line.endswith("\n"):
                raise Failure(f"{path}:{number}: unparsed line")
            if not close(sum(values[:3]), values[3], 1e-15):
                raise Failure(f"{path}:{number}: columns do not add up to total_w")
            for index in range(4):
                sums[index] += values[index]
            if not fields[1].startswith(EMPTY_CELLS) or values[3] != 0.0:
                power[fields[0]] = (fields[1], *(value * 1e3 for value in values))
    return power, [value * 1e3 for value in sums], number - 1


# Netlist, streamed one statement at a time

NAME = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
HEADER = re.compile(rf"\s*(\w+)\s+({NAME})\s*\(")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
NET = re.compile(NAME)


def read_netlist(layout):
    path = need(layout / "final.v")
    cells, pins = {}, {}
    driver, loads = {}, collections.defaultdict(list)
    statement = []
    for line in path.open():
        statement.append(line)
        if not line.rstrip().endswith(";"):
            if line.strip() == "endmodule":
                statement = []
            continue
        text = "".join(statement)
        statement = []
        header = HEADER.match(text)
        if not header or header.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        cell, instance = header.group(1), header.group(2).lstrip("\\")
        cells[instance] = cell
        connections = [(pin, net.lstrip("\\")) for pin, expression in
                       CONNECTION.findall(text[header.end():]) for net in NET.findall(expression)]
        if not connections:
            continue
        unknown = {pin for pin, _ in connections} - OUTPUT_PINS - INPUT_PINS
        if unknown:
            raise Failure(f"{path}: pin {unknown.pop()} of {cell} has no known direction")
        pins[instance] = connections
        for pin, net in connections:
            if pin in OUTPUT_PINS:
                driver[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))
    if statement and "".join(statement).strip():
        raise Failure(f"{path}: unterminated statement at end of file")
    if not cells:
        raise Failure(f"{path}: no cell instances")
    return cells, pins, driver, loads


# Pin activity, kept only for the pins the profile needs

def read_activity(run, wanted):
    path = need(run / "activity" / "activity.tcl")
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity, table_ended = {}, False
    for number, line in enumerate(path.open(), 1):
        if not line.startswith("set "):
            table_ended = True
            continue
        match = pattern.match(line.rstrip("\n"))
        if not match or table_ended:
            raise Failure(f"{path}:{number}: unparsed activity line")
        name = match.group(1).replace("\\", "")
        if name in wanted:
            activity[name] = (float(match.group(2)), float(match.group(3)))
    missing = wanted - activity.keys()
    if missing:
        raise Failure(f"{path}: no activity for {len(missing)} pins, such as {sorted(missing)[0]}")
    return activity


# Clock network from the mode's clock ports

def trace_clocks(roots, cells, pins, loads, sequential):
    clock_cells, sinks, source_of, seen = set(), {}, {}, set()
    pending = [(root, root) for root in roots]
    while pending:
        net, root = pending.pop()
        if (net, root) in seen:
            continue
        seen.add((net, root))
        for instance, pin in loads.get(net, ()):
            if instance in sequential:
                if pin in CLOCK_PINS:
                    sinks.setdefault(instance, net)
                    source_of.setdefault(instance, set()).add(root)
                continue
            if base(cells[instance]).startswith("ICG") and pin != "CLK":
                continue
            clock_cells.add(instance)
            pending += [(net, root) for out, net in pins[instance] if out in OUTPUT_PINS]
    return clock_cells, sinks, source_of


def pin_net(pins, instance, wanted):
    for pin, net in pins.get(instance, ()):
        if pin == wanted:
            return net
    raise Failure(f"no net on {instance}.{wanted}")


def tree_root(net, driver, cells, pins):
    while net in driver:
        instance, _ = driver[net]
        if not base(cells[instance]).startswith(("BUF", "INV")):
            return net, instance
        net = pin_net(pins, instance, "A")
    return net, None


# The instance file gives one internal figure per flop. A fit over each flop type against
# clock and data toggles separates the clock pin part.
def fit_clock_energy(rows):
    if len(rows) < 10:
        return None
    a, b, d, u, v = (sum(column) for column in zip(*[(x * x, x * y, y * y, x * w, y * w)
                                                     for x, y, w in rows]))
    determinant = a * d - b * b
    if a == 0 or d == 0 or determinant / (a * d) < 0.01:
        return None
    clock, data = (u * d - b * v) / determinant, (a * v - b * u) / determinant
    if clock <= 0 or data < 0:
        return None
    residual = math.sqrt(sum((w - clock * x - data * y) ** 2 for x, y, w in rows) / len(rows))
    return clock, data, residual * len(rows) / sum(w for _, _, w in rows)


# Rendering

def number(value):
    if isinstance(value, float) and value != 0:
        return f"{value:.3f}" if abs(value) >= 0.0005 else f"{value:.2e}"
    return str(int(value)) if isinstance(value, float) else str(value)


NUMERIC = re.compile(r"^-?[\d.]+(e[-+]\d+)?$")


def rst_table(header, rows):
    text = [[str(cell) for cell in header]] + [[number(cell) for cell in row] for row in rows]
    text = [[cell if cell else "-" for cell in row] for row in text]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(c.ljust(w) for c, w in zip(text[0], widths)).rstrip(), rule]
    for row in text[1:]:
        cells = [c.rjust(w) if NUMERIC.match(c) else c.ljust(w) for c, w in zip(row, widths)]
        lines.append("  ".join(cells).rstrip())
    return "\n".join(lines + [rule, ""])


def section(title, mark="-"):
    return f"{title}\n{mark * len(title)}\n"


def reconcile(report, sums, fixed_total, power, groups, macro_mw):
    rows = [("internal, instance file", sums[0], report["internal_power_mw"]),
            ("switching, instance file", sums[1], report["switching_power_mw"]),
            ("leakage, instance file", sums[2], report["leakage_power_mw"]),
            ("instance file + fixed SRAM", sums[3] + fixed_total, report["power_mw"])]
    # Rebuild the report's groups from the sign-off timer's own cell lists
    by_group = collections.Counter({"macro": fixed_total})
    for name, (cell, *values) in power.items():
        by_group["macro" if cell in macro_mw else groups.get(name, "combinational")] += values[3]
    for group in ("clock", "sequential", "combinational", "macro"):
        rows.append((f"{group} group", by_group[group], report[f"{group}_power_mw"]))
    for what, ours, theirs in rows:
        if not close(ours, theirs):
            raise Failure(f"{what}: {ours:.6f} mW here against {theirs:.6f} mW in report.json")
    return [{"figure": what, "report_mw": theirs, "profile_mw": ours}
            for what, ours, theirs in rows]


def behind(gate, through_all, cells, pins, loads, sequential):
    registers, clock_cells, selects = set(), set(), False
    pending = [pin_net(pins, gate, "GCLK")]
    while pending:
        for instance, pin in loads.get(pending.pop(), ()):
            kind = base(cells[instance])
            if instance in sequential:
                if pin in CLOCK_PINS:
                    registers.add(instance)
                continue
            if kind.startswith("ICG") and (pin != "CLK" or not through_all):
                continue
            # A gate whose output passes through mux logic selects the clock for a whole tree.
            if not kind.startswith(("BUF", "INV", "ICG")):
                selects = True
                if not through_all:
                    continue
            if instance not in clock_cells:
                clock_cells.add(instance)
                pending += [net for out, net in pins[instance] if out in OUTPUT_PINS]
    return registers, clock_cells, selects


def spread(unit_of, pins, step):
    frontier = sorted(unit_of)
    while frontier:
        following = []
        for name in frontier:
            for other in step(name, pins.get(name, ())):
                if other not in unit_of:
                    unit_of[other] = unit_of[name]
                    following.append(other)
        frontier = following


def write_rst(path, p):
    report = p["report"]
    out = [section(f"Workload power profile: {p['label']}", "="),
           "This file is generated by scripts/power_profile.py.\n\n"
           f"The run is {p['signoff']}, with the layout in {p['layout']}. The sign-off power "
           f"check gives {p['check']}. The workload takes {report['workload_ns']:.1f} ns "
           f"({p['cycles']} core cycles) with "
           + ", ".join(f"{c} at {f:.1f} MHz" for c, f in p["clocks_mhz"].items())
           + ". Power is given in mW.\n", section("Totals"),
           rst_table(["figure", "report", "this profile"],
                     [(r["figure"], r["report_mw"], r["profile_mw"]) for r in p["totals"]]),
           f"The instance file sums to {p['instance_sums_mw']['total']:.3f} mW. The report adds "
           f"a fixed figure for each SRAM from the configuration ("
           + ", ".join(f"{c} {v} mW" for c, v in p["macro_mw"].items())
           + f"), {sum(p['fixed_sram_mw'].values()):.3f} mW in all. The clocked column gives "
           "the SRAM clock pin toggles as a share of those of the fastest clock that reaches "
           "it, and the enable column the share of time that ce_in is high.\n",
           rst_table(["SRAM", "clocked %", "enable %", "internal", "switching", "leakage",
                      "Liberty", "fixed", "total"],
                     [(n, s["clocked_pct"], s["enable_pct"], s["internal"], s["switching"],
                       s["leakage"], s["liberty"], s["fixed"], s["liberty"] + s["fixed"])
                      for n, s in p["sram"].items()]),
           section("Units and classes"),
           "Clock buffers count in the tree they belong to, named by the unit or port that "
           "drives its root. Cells without a hierarchical name are placed in the unit whose "
           "flops they feed. Leakage is a class of its own.\n"]
    columns = [c for c in CLASSES if p["classes"].get(c)]
    out.append(rst_table(["unit"] + columns + ["total", "share %"],
                         [[u] + [row.get(c, 0) for c in columns]
                          + [sum(row.values()), 100 * sum(row.values()) / report["power_mw"]]
                          for u, row in p["units"].items()]
                         + [["all"] + [p["classes"][c] for c in columns]
                            + [report["power_mw"], 100.0]]))
    out += [section("Flop internal power split"),
            "The internal power of each flop type is fitted as energy per clock pin toggle "
            "plus energy per data toggle (D and Q). The error is the rms residual per flop "
            "relative to the mean. A type with too few flops or no data activity is not split.\n",
            rst_table(["cell", "flops", "internal", "clock pin", "fJ/clock toggle",
                       "fJ/data toggle", "error %"],
                      [(c, f["flops"], f["internal_mw"]) + ((f["clock_pin_mw"],
                        f["clock_j"] * 1e15, f["data_j"] * 1e15, 100 * f["error"])
                       if "clock_j" in f else ("not split", "-", "-", "-"))
                       for c, f in p["flop_fits"].items()]),
            section("Clock gates"),
            "The enabled share is the gated clock toggle rate over the input clock toggle rate. "
            "Driven power is the gate, its subtree buffers and the registers behind it. A gate "
            "in front of the clock mux selects the clock, so it drives the whole tree behind "
            "the mux.\n"]
    rows = [(g["gate"] + (" (selects clock)" if g["selects_clock"] else ""), g["registers"],
             100 * g["enabled_share"], 100 * g["ena_probability"], g["gate_mw"], g["buffers_mw"],
             g["registers_mw"], g["flop_clock_pin_mw"], g["driven_mw"]) for g in p["gates"]]
    out += [rst_table(["gate", "registers", "enabled %", "ENA high %", "gate", "buffers",
                       "registers mW", "flop clock pin", "driven"], rows),
            section("Flops without a clock gate"),
            "Each flop is counted by the share of its clock edges at which its D pin changes. "
            "Its clock power is its clock pin part plus its share of the leaf buffer that "
            "drives it.\n",
            rst_table(["unit", "flops"] + [f"{b} count" for b in SHARE_BINS]
                      + [f"{b} mW" for b in SHARE_BINS] + ["clock mW"],
                      [[u, e["flops"]] + [e["bins"].get(b, 0) for b in SHARE_BINS]
                       + [e["clock_mw"].get(b, 0) for b in SHARE_BINS]
                       + [sum(e["clock_mw"].values())] for u, e in p["ungated"].items()]),
            section("Sizes")]
    kinds = sorted({k for row in p["flop_sizes"].values() for k in row})
    out += [rst_table(["unit"] + kinds + ["total"],
                      [[u] + [row.get(k, 0) for k in kinds] + [sum(row.values())]
                       for u, row in sorted(p["flop_sizes"].items())]),
            "Hold buffers and buffers off the clock network, by drive:\n",
            rst_table(["cell", "count", "mW"],
                      [(k, v["count"], v["mw"]) for k, v in sorted(p["buffer_sizes"].items())]),
            section("Largest consumers"),
            rst_table(["instance", "cell", "unit", "mW"],
                      [(r["instance"], r["cell"], r["unit"], r["mw"]) for r in p["largest"]])]
    if p["notes"]:
        out += [section("Notes"), "\n".join(f"* {note}" for note in p["notes"]) + "\n"]
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(out))


def main():
    parser = argparse.ArgumentParser(description="Power profile of a sign-off workload run")
    for option in ("--signoff", "--layout", "--out-rst", "--out-json"):
        parser.add_argument(option, required=True, type=Path)
    parser.add_argument("--label", required=True)
    parser.add_argument("--config", type=Path,
                        help="sign-off configuration (default signoff/RUN.toml in this checkout)")
    parser.add_argument("--split", action="append", default=[],
                        help="a unit to split one level down (repeatable)")
    args = parser.parse_args()
    SPLIT_UNITS.update(args.split)
    run = args.signoff
    config = args.config or Path(__file__).resolve().parent.parent / "signoff" / f"{run.name}.toml"
    notes = []

    # Read the run and reconcile it with the report
    progress(f"reading {run}")
    report, check = read_report(run)
    macro_mw = read_macro_figures(config)
    run_clocks, cycles = read_run_log(run)
    groups, registers = read_groups(run)
    progress("reading power/instances.tsv")
    power, sums, lines = read_instances(run)
    progress(f"{lines} instances, {len(power)} other than fill")
    macros = sorted(name for name, (cell, *_) in power.items() if cell in macro_mw)
    if not macros:
        raise Failure(f"no instance of {', '.join(macro_mw)} in instances.tsv")
    fixed = {name: macro_mw[power[name][0]] for name in macros}
    totals = reconcile(report, sums, sum(fixed.values()), power, groups, macro_mw)
    progress(f"totals reconcile within {TOLERANCE:.0e}: {report['power_mw']:.3f} mW")

    # Read the netlist and match it to the instance file
    progress(f"reading {args.layout / 'final.v'}")
    cells, pins, driver, loads = read_netlist(args.layout)
    placed = {name for name, cell in cells.items() if not cell.startswith(EMPTY_CELLS)}
    same({(name, cells[name]) for name in placed}, {(name, value[0]) for name, value in
         power.items()}, "final.v and instances.tsv")
    progress(f"{len(placed)} cells match between netlist and instance file")

    # Trace the clock network and match it to the sign-off groups
    sequential = {name for name, group in groups.items() if group == "sequential"}
    if not sequential <= placed:
        raise Failure("clocks.log names registers that the netlist lacks")
    clock_cells, sinks, source_of = trace_clocks(sorted(registers), cells, pins, loads, sequential)
    same(clock_cells, {name for name, group in groups.items() if group == "clock"},
         "the traced clock network and the sign-off clock group")
    for clock, count in registers.items():
        traced = sum(1 for roots in source_of.values() if clock in roots)
        if traced != count:
            raise Failure(f"{traced} registers traced from {clock}, clocks.log has {count}")
    if sequential - sinks.keys():
        notes.append(f"{len(sequential - sinks.keys())} registers have no mode clock.")
    progress(f"clock network: {len(clock_cells)} cells, {len(sinks)} registers")
    icgs = sorted(name for name in placed if base(cells[name]).startswith("ICG"))
    flops = sorted(sequential - fixed.keys())

    # Read the activity of clock, gate, flop and SRAM pins
    wanted = set(registers) | {f"{name}.{pin}" for name in icgs for pin in ("CLK", "ENA", "GCLK")}
    for name in flops + macros:
        wanted |= {f"{name}.{pin}" for pin, _ in pins[name] if pin in KEPT_PINS}
    progress(f"reading activity for {len(wanted)} pins")
    activity = read_activity(run, wanted)

    # Check the clock periods against the activity
    for clock in registers:
        period, edges = run_clocks.get(clock) or (None, None)
        if period is None:
            raise Failure(f"run.log has no clock line for {clock}")
        frequency = activity[clock][0] / 2
        if not math.isclose(frequency * period * 1e-9, 1, rel_tol=1e-3):
            raise Failure(f"{clock}: activity gives {frequency / 1e6:.2f} MHz, run.log {period} ns")
        expected = report["workload_ns"] / period
        if abs(edges - expected) > 0.01 * expected + 2:
            notes.append(f"run.log counts {edges} edges of {clock}, but {frequency / 1e6:.1f} MHz "
                         f"over {report['workload_ns']} ns gives {expected:.0f}. The activity, "
                         f"which the power check used, agrees with the latter.")

    # Split flop internal power into clock pin and data parts
    rows_by_cell = collections.defaultdict(list)
    for name in flops:
        output = activity.get(f"{name}.QN", activity.get(f"{name}.Q", (0.0,)))
        data = activity[f"{name}.D"][0] + output[0]
        rows_by_cell[cells[name]].append((activity[f"{name}.CLK"][0], data, power[name][1] * 1e-3))
    fits = {cell: fit_clock_energy(rows) for cell, rows in rows_by_cell.items()}
    flop_clock_mw = {name: min(fits[cells[name]][0] * activity[f"{name}.CLK"][0] * 1e3,
                               power[name][1]) for name in flops if fits[cells[name]]}

    # Find the registers and buffers behind each gate
    gates, covered = [], {}
    for gate in icgs:
        gated, buffers, selects = behind(gate, False, cells, pins, loads, sequential)
        if selects:
            gated, buffers, _ = behind(gate, True, cells, pins, loads, sequential)
        else:
            covered.update(dict.fromkeys(gated, gate))
        clock = activity[f"{gate}.CLK"][0]
        row = {"gate": gate, "registers": len(gated), "selects_clock": selects,
               "enabled_share": activity[f"{gate}.GCLK"][0] / clock if clock else 0.0,
               "ena_probability": activity[f"{gate}.ENA"][1], "gate_mw": power[gate][4],
               "buffers_mw": sum(power[b][4] for b in buffers),
               "registers_mw": sum(power[f][4] for f in gated),
               "flop_clock_pin_mw": sum(flop_clock_mw.get(f, 0.0) for f in gated)}
        row["driven_mw"] = row["gate_mw"] + row["buffers_mw"] + row["registers_mw"]
        gates.append(row)

    # Place clock buffers in their trees and other cells in units
    unit_of = {}
    for name in clock_cells:
        if "." not in name:
            root, source = tree_root(pin_net(pins, name, "A"), driver, cells, pins)
            gated = source and base(cells[source]).startswith("ICG")
            unit_of[name] = ("clock gated subtrees" if gated else
                             f"clock tree {top_unit(source) if source else root}")
    for name in placed - unit_of.keys():
        if "." in name or name.startswith(tuple(NAMED_GROUPS)):
            unit_of[name] = top_unit(name)
    # Follow data pins before scan pins, because the chains cross units
    for skipped in (CLOCK_PINS | {"SE", "SI"}, CLOCK_PINS):
        spread(unit_of, pins, lambda name, connections: [
            driver[net][0] for pin, net in connections if pin not in OUTPUT_PINS | skipped
            and net in driver and driver[net][0] not in clock_cells])
    spread(unit_of, pins, lambda name, connections: [
        sink for pin, net in connections if pin in OUTPUT_PINS
        for sink, sink_pin in loads.get(net, ()) if sink_pin not in CLOCK_PINS | {"SE", "SI"}])
    unit_of.update(dict.fromkeys(placed - unit_of.keys(), "unconnected"))
    progress(f"units assigned, {sum('.' not in name for name in placed)} cells by connectivity")

    # Sort power into units and classes
    table = collections.defaultdict(collections.Counter)
    for name in placed:
        cell, internal, switching, leakage, _ = power[name]
        row = table[unit_of[name]]
        row["leakage"] += leakage
        if name in fixed:
            row["SRAM Liberty"] += internal + switching
            row["SRAM fixed"] += fixed[name]
        elif name in sequential:
            row["flop output"] += switching
            if name in flop_clock_mw:
                row["flop clock pin"] += flop_clock_mw[name]
                row["flop data"] += internal - flop_clock_mw[name]
            else:
                row["flop unsplit"] += internal
        else:
            kind = base(cell)
            row["clock gates" if kind.startswith("ICG") else "clock buffers" if name in clock_cells
                else "hold buffers" if kind.startswith("HB") else "repair buffers"
                if kind.startswith("BUF") else "combinational"] += internal + switching
    classes = sum(table.values(), collections.Counter())
    if not close(sum(classes.values()), report["power_mw"]):
        raise Failure("the classes do not add up to the total")

    # Profile the flops that no gate covers
    ungated = collections.defaultdict(lambda: {"flops": 0, "bins": collections.Counter(),
                                               "clock_mw": collections.Counter()})
    for name in flops:
        if name in covered or name not in sinks:
            continue
        clock_toggles = activity[f"{name}.CLK"][0]
        share = share_bin(activity[f"{name}.D"][0] * 2 / clock_toggles if clock_toggles else 0)
        leaf = driver.get(sinks[name], ("",))[0]
        leaf_mw = (power[leaf][1] + power[leaf][2]) / len(loads[sinks[name]]) \
            if leaf in clock_cells else 0.0
        entry = ungated[unit_of[name]]
        entry["flops"] += 1
        entry["bins"][share] += 1
        entry["clock_mw"][share] += flop_clock_mw.get(name, 0.0) + leaf_mw

    # Count flops, hold and repair buffers by drive
    flop_sizes = collections.defaultdict(collections.Counter)
    buffer_sizes = collections.defaultdict(lambda: {"count": 0, "mw": 0.0})
    for name in placed:
        kind = base(cells[name])
        if name in sequential and name not in fixed:
            flop_sizes[unit_of[name]][kind] += 1
        elif kind.startswith(("HB", "BUF")) and name not in clock_cells:
            buffer_sizes[kind]["count"] += 1
            buffer_sizes[kind]["mw"] += power[name][4]

    # Write the profile
    sram = {}
    for name in macros:
        clock_pin = next(pin for pin, _ in pins[name] if pin in CLOCK_PINS)
        fastest = max(activity[root][0] for root in source_of[name])
        sram[name] = dict(zip(("internal", "switching", "leakage", "liberty"), power[name][1:]),
                          fixed=fixed[name], enable_pct=100 * activity[f"{name}.ce_in"][1]
                          if f"{name}.ce_in" in activity else "-",
                          clocked_pct=100 * activity[f"{name}.{clock_pin}"][0] / fastest)
    largest = sorted(placed, key=lambda n: -(power[n][4] + fixed.get(n, 0.0)))[:15]
    profile = {
        "label": args.label, "signoff": str(run), "layout": str(args.layout), "check": check,
        "cycles": cycles, "tolerance": TOLERANCE, "report": report, "totals": totals,
        "clocks_mhz": {c: 1e3 / run_clocks[c][0] for c in sorted(registers)},
        "instance_sums_mw": dict(zip(("internal", "switching", "leakage", "total"), sums)),
        "macro_mw": macro_mw, "fixed_sram_mw": fixed, "sram": sram,
        "units": {u: dict(table[u]) for u in sorted(table, key=lambda u: -sum(table[u].values()))},
        "classes": dict(classes),
        "flop_fits": {c: {"flops": len(rows), "internal_mw": sum(w for *_, w in rows) * 1e3,
                          **({"clock_j": fits[c][0], "data_j": fits[c][1], "error": fits[c][2],
                              "clock_pin_mw": sum(flop_clock_mw.get(n, 0.0) for n in flops
                                                  if cells[n] == c)} if fits[c] else {})}
                      for c, rows in sorted(rows_by_cell.items())},
        "gates": gates,
        "ungated": {u: {key: dict(value) if isinstance(value, dict) else value
                        for key, value in e.items()}
                    for u, e in sorted(ungated.items(), key=lambda item: -item[1]["flops"])},
        "flop_sizes": {u: dict(row) for u, row in flop_sizes.items()},
        "buffer_sizes": dict(buffer_sizes),
        "largest": [{"instance": n, "cell": cells[n], "unit": unit_of[n],
                     "mw": power[n][4] + fixed.get(n, 0.0)} for n in largest],
        "notes": notes}
    write_rst(args.out_rst, profile)
    args.out_json.parent.mkdir(parents=True, exist_ok=True)
    args.out_json.write_text(json.dumps(profile, indent=1) + "\n")
    progress(f"wrote {args.out_rst} and {args.out_json}")


if __name__ == "__main__":
    try:
        main()
    except (Failure, OSError, KeyError) as failure:
        reason = f"no activity or net for {failure}" if isinstance(failure, KeyError) else failure
        print(f"power_profile: FAIL {reason}", file=sys.stderr)
        sys.exit(1)
