#!/usr/bin/env python3
import argparse
import gzip
import itertools
import os
import re
import sys
from pathlib import Path

import numpy as np

import power_groups

REFERENCE_GATE = "u_intake.g_checkpoint[5].u_gate.u_icg"
SEQUENTIAL = re.compile(r"(SDF|DFF)")
CELL_BUFFER = re.compile(r"(BUF|HB\d)")
CELL_INVERTER = re.compile(r"(INV|CKINV)")
NOT_COMBINATIONAL = re.compile(r"(DFF|SDF|DHL|DLL|ICG|fakeram)")
CONE_DEPTH = 3

COUNTERS = ["event", "call", "return", "redirect", "stack_overflow", "stack_underflow", "return_mismatch",
            "redirect_miss", "lookup_hit", "training_drop", "training_write", "walk_hop", "candidate_drop",
            "filter_drop", "output_drop", "request", "credit_excess"]


def bits(prefix, low, high):
    return [f"{prefix}[{index}]" for index in range(low, high + 1)]


# Groups from the RTL. The duty is taken from the load net found in the netlist ("enable", optionally
# on named flops alone), the sum of each flop's own load net ("enable-sum", for one-hot bitwise loads),
# the named flops' chance of holding 1 ("registers"), the toggles of a flop that flips at every load
# ("toggles"), the most toggled flop, which only bounds the duty from below ("toggles-any"), or the
# enables of existing gates that are one-hot ("gates").
def register_groups():
    groups = []

    def add(module, registers, names, load, duty, exact=True, choice=None, note=""):
        groups.append(dict(module=module, registers=registers, names=names, load=load, duty=duty,
                           exact=exact, choice=choice, note=note))

    for thread in range(2):
        add("cgp_intake", f"top[{thread}], count[{thread}]",
            bits("u_intake.top", 6 * thread, 6 * thread + 5) + bits("u_intake.count", 6 * thread, 6 * thread + 5),
            f"reset | event_thread == {thread} & (push | pop | restore)",
            ("enable", bits("u_intake.top", 6 * thread, 6 * thread + 5)), exact=False,
            note="count keeps its stack_full hold")
    add("cgp_intake", "checkpoint_valid", bits("u_intake.checkpoint_valid", 0, 7),
        "reset | save & slot[i] | remove[i]", ("registers", ["u_intake.event_valid"]), exact=False,
        note="group enable reset | event_valid")
    add("cgp_intake", "older", bits("u_intake.older", 0, 63),
        "reset | save & (slot[i] | slot[j])", ("gates", r"u_intake\.g_checkpoint\[\d\]\.u_gate\.u_icg"), exact=False,
        note="group enable reset | save")
    add("cgp_table", "sweep_busy, sweep_row", ["u_table.sweep_busy"] + bits("u_table.sweep_row", 0, 7),
        "reset | sweep_busy", ("registers", ["u_table.sweep_busy"]), note="adder hold")
    for bank in range(2):
        add("cgp_bank", f"u_bank{bank}.write_head", bits(f"u_table.u_bank{bank}.write_head", 0, 1),
            "reset | write_grant", ("toggles", f"u_table.u_bank{bank}.write_head[0]"), exact=False,
            note="adder hold")
        add("cgp_bank", f"u_bank{bank}.write_count", bits(f"u_table.u_bank{bank}.write_count", 0, 2),
            "reset | append | write_grant", ("toggles", f"u_table.u_bank{bank}.write_count[0]"), exact=False,
            note="adder hold, duty from toggles")
    for name in ("head", "tail"):
        add("cgp_training", name, bits(f"u_table.u_training.{name}", 0, 1),
            "reset | issue" if name == "head" else "reset | enqueue",
            ("toggles", f"u_table.u_training.{name}[0]"), exact=False, note="adder hold")
    add("cgp_training", "count", bits("u_table.u_training.count", 0, 2), "reset | enqueue | issue",
        ("toggles", "u_table.u_training.count[0]"), exact=False, note="adder hold, duty from toggles")
    for thread in range(2):
        add("cgp_walker", f"hop_request[{thread}], hop_count[{thread}]",
            [f"u_table.u_walker.hop_request[{thread}]"] + bits("u_table.u_walker.hop_count", 2 * thread, 2 * thread + 1),
            f"reset | hop_load[{thread}] | hop_grant[{thread}]",
            ("enable", [f"u_table.u_walker.hop_request[{thread}]"]), exact=False,
            note="hop_count keeps its hop_load hold")
    add("cgp_output", "lane0_line", bits("u_output.lane0_line", 0, 41), "send != 0", ("enable",))
    add("cgp_output", "lane1_line", bits("u_output.lane1_line", 0, 41), "send == 2", ("enable",))
    add("cgp_output", "filter_valid", bits("u_output.filter_valid", 0, 31),
        "reset | first_kept & at_pointer | second_kept & after_pointer", ("enable-sum",), exact=False,
        note="group enable reset | first_kept | second_kept")
    add("cgp_output", "queue_lines", [f"u_output.queue_lines[{entry}][{bit}]" for entry in range(4) for bit in range(42)],
        "send != 0 | accept != 0 (entries past queue_count take head_line[1] every cycle)",
        ("toggles-any", None), exact=False, note="not a pure hold")
    add("cgp_output", "filter_pointer", bits("u_output.filter_pointer", 0, 4), "reset | first_kept | second_kept",
        ("toggles", "u_output.filter_pointer[0]"), exact=False, note="adder hold, duty from toggles")
    add("cgp_registers", "control", bits("u_registers.control", 0, 4),
        "reset | access & request_write & request_address == ADDRESS_CTRL", ("enable",))
    add("cgp_registers", "tune_threshold, tune_depth",
        bits("u_registers.tune_threshold", 0, 2) + bits("u_registers.tune_depth", 0, 1),
        "reset | access & request_write & request_address == ADDRESS_TUNE", ("enable",))
    add("cgp_registers", "closed", ["u_registers.closed"], "reset | !request_seen", ("enable",))
    add("cgp_registers", "acknowledge", ["u_registers.acknowledge"], "reset | access | !request_seen", ("enable",))
    for index, counter in enumerate(COUNTERS):
        names = bits("u_registers.counters", 32 * index, 32 * index + 31)
        pending = bits("u_registers.pending", 3 * index, 3 * index + 2)
        add("cgp_registers", f"counters[{index}] ({counter})", names, f"reset | pending[{index}] != 0",
            ("registers", pending), exact=False, choice=index, note="adder hold")
        add("cgp_registers", f"counters[{index}][31:8] ({counter})", names[8:], f"reset | low_sum[{index}][8]",
            ("toggles", names[8]), choice=index, note="carry select")
    add("cgp_ring_node", "request, queued, releasing, pending",
        ["u_ring_node.request", "u_ring_node.queued", "u_ring_node.releasing", "u_ring_node.pending"],
        "reset | take | abort | start | queued | !acknowledge_seen | send_response", ("toggles-any", None),
        exact=False, note="clk_ring")
    return groups


def fail(message):
    sys.exit(f"hold registers: {message}")


def read_rows(path):
    return {row["instance"]: row for row in power_groups.read_instances(path)}


def read_pin_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as lines:
        for line in lines:
            match = pattern.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                activity[name] = (power_groups.number(match.group(2), f"toggle rate of {name}"),
                                  power_groups.number(match.group(3), f"duty of {name}"))
    if not activity:
        fail(f"{path}: no toggle data")
    return activity


def read_functions(power_script):
    libraries = re.findall(r'"(/[^"]+\.lib(?:\.gz)?)"', power_groups.need(power_script).read_text())
    if not libraries:
        fail(f"{power_script}: no Liberty files named")
    functions = {}
    for library in libraries:
        opener = gzip.open if library.endswith(".gz") else open
        with opener(power_groups.need(Path(library)), "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\n  cell \((\w+)\) \{", text):
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end():end if end > 0 else None]
            for pin in re.finditer(r'pin \((\w+)\) \{[^{}]*?function : "([^"]+)"', body):
                functions.setdefault(cell.group(1), {})[pin.group(1)] = pin.group(2)
    return functions


def evaluate(expression, values):
    if "^" in expression:
        fail(f"XOR operator in Liberty function '{expression}'")
    text = re.sub(r"[A-Za-z_]\w*", lambda name: str(values[name.group(0)]), expression)
    text = text.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    return bool(eval(text))


class Netlist:
    def __init__(self, cells, functions):
        self.cells = cells
        self.functions = functions
        self.driver = {}
        self.loads = {}
        for name, (master, inputs, outputs) in cells.items():
            for pin, net in outputs:
                self.driver[net] = (name, pin)
            for pin, net in inputs:
                self.loads.setdefault(net, []).append((name, pin))

    def pin_net(self, name, wanted):
        master, inputs, outputs = self.cells[name]
        for pin, net in inputs + outputs:
            if pin == wanted:
                return net
        fail(f"{name} has no pin {wanted}")

    # back through buffers and inverters, with the number of inversions
    def root(self, net):
        inverted = 0
        while net in self.driver:
            cell, pin = self.driver[net]
            master, inputs, outputs = self.cells[cell]
            if CELL_INVERTER.match(master):
                inverted ^= 1
            elif not CELL_BUFFER.match(master):
                break
            net = inputs[0][1]
        return net, inverted

    def gated(self, flop):
        net = self.pin_net(flop, "CLK")
        while net in self.driver:
            cell, pin = self.driver[net]
            master = self.cells[cell][0]
            if master.startswith("ICG"):
                return True
            if not (CELL_BUFFER.match(master) or CELL_INVERTER.match(master)):
                return False
            net = self.cells[cell][1][0][1]
        return False

    # cells in the D cone with the flop's own output among their inputs
    def feedback_cells(self, flop):
        output = self.pin_net(flop, "QN")
        cone = set()
        frontier = [self.pin_net(flop, "D")]
        for _ in range(CONE_DEPTH):
            following = []
            for net in frontier:
                if net not in self.driver:
                    continue
                cell = self.driver[net][0]
                if cell in cone or NOT_COMBINATIONAL.match(self.cells[cell][0]):
                    continue
                cone.add(cell)
                following += [net for pin, net in self.cells[cell][1]]
            frontier = following
        found = []
        for cell in cone:
            master, inputs, outputs = self.cells[cell]
            if CELL_BUFFER.match(master) or CELL_INVERTER.match(master):
                continue
            roots = {pin: self.root(net) for pin, net in inputs}
            if any(root == output for root, inverted in roots.values()):
                alone = all(load[0] in cone or load[0] == flop
                            for pin, net in outputs for load in self.loads.get(net, []))
                found.append((cell, master, roots, alone))
        return output, found

    # values of the load net at which the flop's output passes the cell
    def hold_values(self, master, roots, output, enable):
        if master not in self.functions or len(self.functions[master]) != 1:
            return set()
        expression = next(iter(self.functions[master].values()))
        others = [pin for pin, (root, inverted) in roots.items() if root not in (output, enable)]
        if len(others) > 10:
            return set()
        holds = set()
        for value in (0, 1):
            for assignment in itertools.product((0, 1), repeat=len(others)):
                values = dict(zip(others, assignment))
                results = set()
                for state in (0, 1):
                    for pin, (root, inverted) in roots.items():
                        if root == enable:
                            values[pin] = value ^ inverted
                        elif root == output:
                            values[pin] = state ^ inverted
                    results.add(evaluate(expression, values))
                if len(results) == 2:
                    holds.add(value)
                    break
        return holds

    # placement clones of one gate share a key
    def logic_key(self, net):
        if net not in self.driver:
            return net
        cell = self.driver[net][0]
        master, inputs, outputs = self.cells[cell]
        function = next(iter(self.functions.get(master, {cell: cell}).values()))
        return function, tuple(sorted(self.root(input_net) for pin, input_net in inputs))

    # (net, value at which the flop holds) for every load net with one such value
    def load_nets(self, flop):
        output, found = self.feedback_cells(flop)
        candidates = set()
        for cell, master, roots, alone in found:
            for root, inverted in roots.values():
                if root == output:
                    continue
                holds = self.hold_values(master, roots, output, root)
                if len(holds) == 1:
                    candidates.add((root, holds.pop()))
        return candidates


def net_high(netlist, activity, net):
    if net in netlist.driver:
        cell, pin = netlist.driver[net]
        key = f"{cell}.{pin}"
    else:
        key = net
    if key not in activity:
        fail(f"no toggle data for {key}")
    return activity[key][1]


def flop_name(instances, name):
    for suffix in ("$_DFF_P_", "$_DFFE_PP_", "$_SDFF_PP0_", "$_SDFFE_PP0P_"):
        if name + suffix in instances:
            return name + suffix
    fail(f"no flop {name} in the instance report")


def clock_pin_model(instances, activity):
    # internal power of each flop = a(master) * clock toggles + b(flavor) * (D + QN toggles)
    flavors = {}
    for name, row in instances.items():
        if SEQUENTIAL.match(row["cell"]) and f"{name}.CLK" in activity:
            flavors.setdefault(row["cell"].rsplit("_", 1)[1], []).append(row)
    energy = {}
    for flavor, rows in flavors.items():
        masters = sorted({row["cell"] for row in rows})
        matrix, internal = [], []
        for row in rows:
            clock = activity[row["instance"] + ".CLK"][0]
            data = activity.get(row["instance"] + ".D", (0.0, 0.0))[0] + activity[row["instance"] + ".QN"][0]
            matrix.append([clock * (row["cell"] == master) for master in masters] + [data])
            internal.append(row["internal_w"])
        coefficients = np.linalg.lstsq(np.array(matrix), np.array(internal), rcond=None)[0]
        for position, master in enumerate(masters):
            if coefficients[position] <= 0:
                fail(f"clock pin energy of {master} fits to {coefficients[position]:.3g} J")
            energy[master] = coefficients[position]
    return energy


def group_duty(group, flops, netlist, activity, instances):
    kind = group["duty"][0]
    cycles = activity[flops[0] + ".CLK"][0] / 2
    if kind == "registers":
        names = [flop_name(instances, name) for name in group["duty"][1]]
        return min(1.0, sum(1.0 - activity[name + ".QN"][1] for name in names)), "Q of " + ", ".join(
            name.split("$")[0].split(".")[-1] for name in names)
    if kind == "toggles":
        name = flop_name(instances, group["duty"][1])
        return activity[name + ".QN"][0] / cycles, "toggles of " + name.split("$")[0].split(".")[-1]
    if kind == "toggles-any":
        return min(1.0, max(activity[name + ".QN"][0] / cycles for name in flops)), "most toggled bit (lower bound)"
    if kind == "gates":
        gates = [name for name in instances if re.fullmatch(group["duty"][1], name)]
        if not gates:
            fail(f"no gate matches {group['duty'][1]}")
        return min(1.0, sum(activity[name + ".ENA"][1] for name in gates)), f"enables of {len(gates)} gates"
    per_flop = []
    if len(group["duty"]) > 1:
        flops = [flop_name(instances, name) for name in group["duty"][1]]
    for flop in flops:
        candidates = netlist.load_nets(flop)
        if not candidates:
            fail(f"{flop}: no load net found in its feedback cells")
        per_flop.append(candidates)
    if kind == "enable-sum":
        total = sum(max(1.0 - net_high(netlist, activity, net) if hold else net_high(netlist, activity, net)
                        for net, hold in candidates) for candidates in per_flop)
        return min(1.0, total), "sum of each flop's load net"
    keyed = [{(netlist.logic_key(net), hold): net for net, hold in candidates} for candidates in per_flop]
    common = set.intersection(*(set(keys) for keys in keyed))
    if not common:
        fail(f"{group['registers']}: no load net common to its {len(flops)} flops")
    duties = {}
    for key in common:
        net, hold = keyed[0][key], key[1]
        duties[net] = (1.0 - net_high(netlist, activity, net)) if hold else net_high(netlist, activity, net)
    net = max(duties, key=duties.get)
    return duties[net], f"load net {net}"


def main():
    parser = argparse.ArgumentParser(description="registers that hold through a feedback path, and what gating them saves")
    parser.add_argument("run", type=Path, help="the sign-off power run's --out folder")
    parser.add_argument("--platform", type=Path,
                        default=Path(os.environ.get("PLATFORM_DIR",
                                                    Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7")))
    parser.add_argument("--threshold-mw", type=float, default=0.02)
    parser.add_argument("--top", type=int, default=15)
    args = parser.parse_args()

    instances = read_rows(power_groups.need(args.run / "power/instances.tsv"))
    activity = read_pin_activity(power_groups.need(args.run / "activity/activity.tcl"))
    functions = read_functions(args.run / "power/power.tcl")
    directions, clock_pins = power_groups.read_lef_directions(args.platform)
    netlist = Netlist(power_groups.read_netlist(power_groups.need(args.run / "layout/final.v"), directions), functions)

    energy = clock_pin_model(instances, activity)
    if REFERENCE_GATE not in instances:
        fail(f"no reference gate {REFERENCE_GATE}")
    gate_mw = instances[REFERENCE_GATE]["total_w"] * 1e3

    results = []
    for group in register_groups():
        flops = [flop_name(instances, name) for name in group["names"]]
        flop_mw = sum(instances[flop]["total_w"] for flop in flops) * 1e3
        clock_mw = sum(energy[instances[flop]["cell"]] * activity[flop + ".CLK"][0] for flop in flops) * 1e3
        duty, source = group_duty(group, flops, netlist, activity, instances)
        mux_cells = set()
        if group["exact"]:
            for flop in flops:
                mux_cells |= {cell for cell, master, roots, alone in netlist.feedback_cells(flop)[1] if alone}
        mux_mw = sum(instances[cell]["total_w"] for cell in mux_cells) * 1e3
        gated = sum(netlist.gated(flop) for flop in flops)
        saving = clock_mw * (1 - duty) + mux_mw - gate_mw
        results.append(dict(group, bits=len(flops), flop_mw=flop_mw, clock_mw=clock_mw, duty=duty, source=source,
                            mux_mw=mux_mw, mux_cells=len(mux_cells), gated=gated, saving=saving))

    best = {}
    for result in results:
        key = result["choice"] if result["choice"] is not None else id(result)
        if key not in best or result["saving"] > best[key]["saving"]:
            best[key] = result
    chosen = sorted(best.values(), key=lambda result: -result["saving"])

    print(f"run {args.run}")
    print("clock pin energy per edge, fitted from the run's flops: "
          + ", ".join(f"{master} {joules * 1e15:.3f} fJ" for master, joules in sorted(energy.items())))
    print(f"reference gate {REFERENCE_GATE}: {gate_mw * 1e3:.3f} uW")
    print()
    header = ["rank", "module", "registers", "bits", "gated", "flops mW", "clock pin mW", "duty", "mux cells",
              "mux mW", "saving mW", "duty from", "load"]
    lines = []
    for rank, result in enumerate(chosen, 1):
        lines.append([str(rank), result["module"], result["registers"], str(result["bits"]),
                      f"{result['gated']}/{result['bits']}", f"{result['flop_mw']:.4f}", f"{result['clock_mw']:.4f}",
                      f"{result['duty']:.4f}", str(result["mux_cells"]), f"{result['mux_mw']:.4f}",
                      f"{result['saving']:.4f}", result["source"], result["load"]])
    print("\t".join(header))
    for line in lines:
        print("\t".join(line))
    print()
    above = [result for result in chosen if result["saving"] >= args.threshold_mw]
    print(f"top {args.top}: {sum(result['saving'] for result in chosen[:args.top]):.4f} mW; "
          f"{len(above)} groups at {args.threshold_mw} mW or more: {sum(result['saving'] for result in above):.4f} mW")
    print()
    print("alternatives not taken")
    for result in results:
        if result not in chosen:
            print(f"{result['registers']}\t{result['bits']} bits\tduty {result['duty']:.4f}\tsaving {result['saving']:.4f} mW")


if __name__ == "__main__":
    main()
