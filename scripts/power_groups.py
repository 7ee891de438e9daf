#!/usr/bin/env python3
import argparse
import csv
import json
import math
import os
import re
import sys
import tomllib
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SRAM_COUNT = 10
TOLERANCE_MW = 0.01

# units by instance name, the first prefix that matches
UNITS = [
    ("u_intake", "u_intake."),
    ("u_table.u_bank0", "u_table.u_bank0."),
    ("u_table.u_bank1", "u_table.u_bank1."),
    ("u_table.u_walker", "u_table.u_walker."),
    ("u_table.u_training", "u_table.u_training."),
    ("u_table (rest)", "u_table."),
    ("u_candidate_queue", "u_candidate_queue."),
    ("u_output", "u_output."),
    ("u_registers", "u_registers."),
    ("u_ring_node", "u_ring_node."),
    ("u_core_reset_sync", "u_core_reset_sync."),
    ("u_ring_reset_sync", "u_ring_reset_sync."),
    ("spares", "spare_"),
]

GROUPS = ["SRAM stated", "SRAM clock pin", "SRAM other internal", "SRAM switching", "SRAM leakage",
          "clock tree", "clock gates", "flip-flops", "combinational", "fill, tap, decap"]

SEQUENTIAL = re.compile(r"(DFF|SDF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"ICG")
BUFFER = re.compile(r"(BUF|HB\d|INV|CKINVDC)")
PHYSICAL = re.compile(r"(FILLER|TAPCELL|DECAP)")


def fail(message):
    sys.exit(f"power groups: {message}")


def need(path):
    if not path.is_file():
        fail(f"missing file {path}")
    return path


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where} is not a number: {text}")
    if not math.isfinite(value):
        fail(f"{where} is not a finite number: {text}")
    return value


def read_instances(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            fail(f"{path}: no column {', '.join(missing)}")
        index = {column: header.index(column) for column in COLUMNS}
        for line_number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path.name} line {line_number}: {len(fields)} fields, {len(header)} expected")
            row = {"instance": fields[index["instance"]], "cell": fields[index["cell"]]}
            if not row["instance"] or not row["cell"]:
                fail(f"{path.name} line {line_number}: no instance or cell name")
            for column in COLUMNS[2:]:
                row[column] = number(fields[index[column]], f"{path.name} line {line_number}: {column}")
            rows.append(row)
    if not rows:
        fail(f"{path}: no instance")
    return rows


def read_report(path):
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path}: not JSON ({error})")
    figures = report.get("figures", {})
    if "power_mw" not in figures:
        fail(f"{path}: no figure power_mw")
    return report


# The level's file names the limits in its include list; [power] is merged in that order, and the
# level's own settings come last.
def read_macro_power(path):
    def load(file):
        try:
            return tomllib.loads(need(file).read_text())
        except tomllib.TOMLDecodeError as error:
            fail(f"{file}: not TOML ({error})")

    top = load(path)
    merged = {}
    for include in top.get("include", []):
        merged.update(load(Path(include)).get("power", {}).get("macro_mw", {}))
    merged.update(top.get("power", {}).get("macro_mw", {}))
    return top, merged


# energy of one edge at the clock pin, in joules, from the pin's internal_power tables
def clock_edge_energy(path):
    text = need(path).read_text()
    cap = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    volt = re.search(r'voltage_unit\s*:\s*"?([\d.]+)(m?V)"?', text)
    if not cap or not volt:
        fail(f"{path}: no capacitive_load_unit or voltage_unit")
    farads = float(cap.group(1)) * {"ff": 1e-15, "pf": 1e-12}[cap.group(2).lower()]
    volts = float(volt.group(1)) * (1e-3 if volt.group(2) == "mV" else 1.0)
    pin = re.search(r"pin\s*\(\s*clk\s*\)\s*\{(.*?)\n    \}", text, re.S)
    if not pin:
        fail(f"{path}: no pin clk")
    energies = []
    for edge in ("rise_power", "fall_power"):
        table = re.search(edge + r"\s*\([^)]*\)\s*\{.*?values\s*\(\s*\"([^\"]*)\"", pin.group(1), re.S)
        if not table:
            fail(f"{path}: no {edge} on pin clk")
        values = {float(value) for value in table.group(1).replace(",", " ").split()}
        # The table is indexed by slew alone. A flat table gives one energy whatever the slew.
        if len(values) != 1:
            fail(f"{path}: {edge} of pin clk depends on the slew ({sorted(values)})")
        energies.append(values.pop())
    return sum(energies) / 2 * farads * volts ** 2


def read_activity(path, pins):
    rates = {}
    wanted = set(pins)
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as activity:
        for line in activity:
            match = pattern.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                if name in wanted:
                    rates[name] = number(match.group(2), f"{path.name}: the toggle rate of {name}")
    for pin in pins:
        if pin not in rates:
            fail(f"{path}: no toggle data for {pin}")
    return rates


def read_lef_directions(platform):
    lefs = [platform / "lef" / f"asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in ("L", "R", "SL")]
    lefs += sorted((platform / "lef").glob("fakeram_*.lef"))
    directions = {}
    clock_pins = set()
    for lef in lefs:
        macro = pin = None
        for line in need(lef).open():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif words[0] == "DIRECTION" and pin:
                directions[(macro, pin)] = words[1]
            elif words[:2] == ["USE", "CLOCK"] and pin:
                clock_pins.add((macro, pin))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions, clock_pins


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[().,{};:\[\]]|\S")


def read_netlist(path, directions):
    cells = {}
    tokens = TOKEN.findall(path.read_text())
    statement = []
    for token in tokens:
        if token != ";":
            statement.append(token)
            continue
        if statement and statement[0] not in ("module", "input", "output", "inout", "wire", "endmodule"):
            if statement[0] == "assign" or len(statement) < 4 or statement[2] != "(":
                fail(f"{path}: unparsed statement '{' '.join(statement[:8])}'")
            master, name = statement[0], statement[1].lstrip("\\")
            inputs, outputs = [], []
            position = 3
            while position < len(statement) - 1:
                if statement[position] == ",":
                    position += 1
                    continue
                if statement[position] != "." or statement[position + 2] != "(":
                    fail(f"{path}: unparsed connection of {name}")
                pin = statement[position + 1]
                depth, position = 1, position + 3
                nets = []
                while depth:
                    token = statement[position]
                    if token == "(":
                        depth += 1
                    elif token == ")":
                        depth -= 1
                    elif token not in ("{", "}", ","):
                        nets.append(token.lstrip("\\"))
                    position += 1
                direction = directions.get((master, pin))
                if direction is None:
                    fail(f"{path}: no LEF direction for {master} pin {pin}")
                nets = [net for net in nets if "'" not in net]
                (outputs if direction == "OUTPUT" else inputs).extend((pin, net) for net in nets)
            cells[name] = (master, inputs, outputs)
        statement = []
    if "endmodule" not in tokens[-3:]:
        fail(f"{path}: no endmodule, the netlist is cut short")
    return cells


# Clock nets: back from every clock pin (the LEF's, and the SRAMs' clk) through buffers,
# inverters and clock gates.
def clock_nets(cells, clock_pins):
    driver = {}
    for name, (master, inputs, outputs) in cells.items():
        for pin, net in outputs:
            driver[net] = name
    pending = [net for master, inputs, outputs in cells.values() for pin, net in inputs
               if (master, pin) in clock_pins or (master.startswith("fakeram") and pin == "clk")]
    nets = set()
    while pending:
        net = pending.pop()
        if net in nets:
            continue
        nets.add(net)
        source = driver.get(net)
        if source is None:
            continue
        master, inputs, outputs = cells[source]
        if BUFFER.match(master):
            pending.extend(net for pin, net in inputs)
        elif CLOCK_GATE.match(master):
            pending.extend(net for pin, net in inputs if pin == "CLK")
    return nets


def unit_by_name(name):
    for unit, prefix in UNITS:
        if name.startswith(prefix):
            return unit
    return ""


# The rule of the layout report: a cell named by synthesis keeps its unit, an unnamed cell that
# drives a clock net is the clock tree's, and every other cell takes the unit of the first named
# cell among its loads, repeated until no more are found. What is left drives ports alone. Unlike
# the layout report, which counts standard cells only, an SRAM is a named load here, so that the
# buffers on its pins go to its bank and not to the ports.
def units_of(cells, clocks):
    loads = {}
    for name, (master, inputs, outputs) in cells.items():
        for pin, net in inputs:
            loads.setdefault(net, []).append(name)
    unit = {}
    unnamed = []
    for name, (master, inputs, outputs) in cells.items():
        found = unit_by_name(name)
        if not found and any(net in clocks for pin, net in outputs):
            found = "clock"
        if found:
            unit[name] = found
        else:
            unnamed.append(name)
    while unnamed:
        left = []
        for name in unnamed:
            found = ""
            for pin, net in cells[name][2]:
                for load in loads.get(net, []):
                    if load in unit:
                        found = unit[load]
                        break
                if found:
                    break
            if found:
                unit[name] = found
            else:
                left.append(name)
        if len(left) == len(unnamed):
            break
        unnamed = left
    for name in unnamed:
        unit[name] = "ports"
    return unit


def group_of(cell, instance, clocks, cells):
    if cell.startswith("fakeram"):
        return "SRAM"
    if PHYSICAL.match(cell):
        return "fill, tap, decap"
    if CLOCK_GATE.match(cell):
        return "clock gates"
    if SEQUENTIAL.match(cell):
        return "flip-flops"
    if BUFFER.match(cell) and any(net in clocks for pin, net in cells[instance][2]):
        return "clock tree"
    return "combinational"


def table(title, header, rows, formats):
    widths = [max(len(header[column]), *(len(formats[column](row[column])) for row in rows))
              for column in range(len(header))]
    lines = [title, "  ".join(text.ljust(widths[0]) if column == 0 else text.rjust(widths[column])
                              for column, text in enumerate(header))]
    for row in rows:
        lines.append("  ".join(formats[column](value).ljust(widths[0]) if column == 0
                               else formats[column](value).rjust(widths[column]) for column, value in enumerate(row)))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="power of one sign-off run by group, by unit and by SRAM")
    parser.add_argument("run", type=Path, help="the sign-off run's --out folder")
    parser.add_argument("--limits", type=Path, required=True,
                        help="the level's limits file, or the level's .toml that includes it")
    parser.add_argument("--platform", type=Path,
                        default=Path(os.environ.get("PLATFORM_DIR",
                                                    Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7")))
    parser.add_argument("--csv", type=Path, help="also write every table here")
    args = parser.parse_args()

    instances_path = need(args.run / "power/instances.tsv")
    report_path = need(args.run / "report.json")
    activity_path = need(args.run / "activity/activity.tcl")
    netlist_path = need(args.run / "layout/final.v")

    rows = read_instances(instances_path)
    report = read_report(report_path)
    level, macro_mw = read_macro_power(args.limits)
    expected_name = level.get("name", report.get("top")) if "include" in level else None
    if expected_name and report.get("name") != expected_name:
        fail(f"the run is of level {report.get('name')}, and {args.limits} of {expected_name}")

    srams = [row for row in rows if row["cell"].startswith("fakeram")]
    if len(srams) != SRAM_COUNT:
        fail(f"{len(srams)} SRAM instances in {instances_path}, {SRAM_COUNT} expected")
    edge_energy = {}
    for cell in sorted({row["cell"] for row in srams}):
        if cell not in macro_mw:
            fail(f"{args.limits}: no [power] macro_mw.{cell}")
        edge_energy[cell] = clock_edge_energy(args.platform / "lib/NLDM" / f"{cell}.lib")
    rates = read_activity(activity_path, [row["instance"] + ".clk" for row in srams])

    directions, clock_pins = read_lef_directions(args.platform)
    cells = read_netlist(netlist_path, directions)
    clocks = clock_nets(cells, clock_pins)
    units = units_of(cells, clocks)

    listed = {row["instance"] for row in rows}
    for name in cells:
        if name not in listed:
            fail(f"{name} of {netlist_path} is not in {instances_path}")

    # power_mw is instances.tsv's total plus each SRAM's stated power, added to its Liberty power
    groups = {group: [0, 0.0, 0.0, 0.0, 0.0] for group in GROUPS}
    by_unit = {}
    per_sram = []
    for row in rows:
        name, cell = row["instance"], row["cell"]
        if name not in cells and not PHYSICAL.match(cell):
            fail(f"{name} ({cell}) of {instances_path} is not in {netlist_path}")
        internal, switching, leakage = (row[column] * 1e3 for column in ("internal_w", "switching_w", "leakage_w"))
        stated = macro_mw.get(cell, 0.0) if cell.startswith("fakeram") else 0.0
        unit = units.get(name, "fill, tap, decap")
        entry = by_unit.setdefault(unit, [0, 0.0, 0.0, 0.0, 0.0])
        for position, value in enumerate((1, internal, switching, leakage, stated)):
            entry[position] += value

        group = group_of(cell, name, clocks, cells)
        if group != "SRAM":
            entry = groups[group]
            for position, value in enumerate((1, internal, switching, leakage, 0.0)):
                entry[position] += value
            continue
        rate = rates[name + ".clk"]
        clock_pin = rate * edge_energy[cell] * 1e3
        for group, values in (("SRAM stated", (1, 0.0, 0.0, 0.0, stated)),
                              ("SRAM clock pin", (0, clock_pin, 0.0, 0.0, 0.0)),
                              ("SRAM other internal", (0, internal - clock_pin, 0.0, 0.0, 0.0)),
                              ("SRAM switching", (0, 0.0, switching, 0.0, 0.0)),
                              ("SRAM leakage", (0, 0.0, 0.0, leakage, 0.0))):
            for position, value in enumerate(values):
                groups[group][position] += value
        per_sram.append((name, cell, rate * 1e-9, clock_pin, internal - clock_pin, switching, leakage, stated,
                         internal + switching + leakage + stated))

    def with_total(entries):
        total = [sum(values[position] for values in entries.values()) for position in range(5)]
        lines = [(key, *values, sum(values[1:])) for key, values in entries.items()]
        return lines + [("total", *total, sum(total[1:]))], sum(total[1:])

    group_lines, group_total = with_total({key: values for key, values in groups.items()
                                           if key != "fill, tap, decap" or any(values[1:])})
    unit_order = [unit for unit, prefix in UNITS] + ["clock", "ports", "fill, tap, decap"]
    unit_lines, unit_total = with_total({unit: by_unit[unit] for unit in unit_order
                                         if unit in by_unit and (unit != "fill, tap, decap" or any(by_unit[unit][1:]))})

    figure = report["figures"]["power_mw"]
    for label, total in (("by group", group_total), ("by unit", unit_total)):
        if abs(total - figure) > TOLERANCE_MW:
            fail(f"the total {label}, {total:.4f} mW, differs from report.json's power_mw, {figure:.4f} mW, "
                 f"by {total - figure:+.4f} mW")

    mw = lambda value: f"{value:.3f}"
    count = lambda value: f"{value:d}" if value else ""
    power_header = ["cells", "internal mW", "switching mW", "leakage mW", "stated mW", "total mW"]
    power_formats = [str, count, mw, mw, mw, mw, mw]
    energy = ", ".join(f"{cell} {joules * 1e12:.4g} pJ" for cell, joules in edge_energy.items())
    print(f"run {args.run}, level {report.get('name')}, power_mw {figure:.3f}, window "
          f"{report['figures'].get('workload_ns', float('nan')):.0f} ns, limits {args.limits}")
    print(f"SRAM clock pin energy per edge, from Liberty: {energy}")
    print()
    print(table("by group", ["group"] + power_header, group_lines, power_formats))
    print()
    print(table("by unit", ["unit"] + power_header, unit_lines, power_formats))
    print()
    sram_header = ["SRAM instance", "cell", "clk toggles/ns", "clock pin mW", "other internal mW",
                   "switching mW", "leakage mW", "stated mW", "total mW"]
    print(table("by SRAM", sram_header, per_sram, [str, str, lambda value: f"{value:.4f}", mw, mw, mw, mw, mw, mw]))

    if args.csv:
        with open(args.csv, "w", newline="") as out:
            writer = csv.writer(out)
            writer.writerow(["table", "name", "cell", "cells", "clk_toggles_per_ns", "clock_pin_mw",
                             "internal_mw", "switching_mw", "leakage_mw", "stated_mw", "total_mw"])
            for kind, lines in (("group", group_lines), ("unit", unit_lines)):
                for name, cells_count, internal, switching, leakage, stated, total in lines:
                    writer.writerow([kind, name, "", cells_count, "", "", f"{internal:.6f}", f"{switching:.6f}",
                                     f"{leakage:.6f}", f"{stated:.6f}", f"{total:.6f}"])
            for name, cell, toggles, clock_pin, other, switching, leakage, stated, total in per_sram:
                writer.writerow(["sram", name, cell, 1, f"{toggles:.6f}", f"{clock_pin:.6f}",
                                 f"{clock_pin + other:.6f}", f"{switching:.6f}", f"{leakage:.6f}",
                                 f"{stated:.6f}", f"{total:.6f}"])


if __name__ == "__main__":
    main()
