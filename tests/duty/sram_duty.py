#!/usr/bin/env python3
import argparse
import csv
import re
import sys


def fail(message):
    sys.exit(f"sram duty: {message}")


def window(log_path):
    figures = {}
    try:
        with open(log_path) as log:
            for line in log:
                match = re.match(r"FIGURE (workload_start_ns|workload_end_ns) (\S+)$", line.strip())
                if match:
                    figures[match.group(1)] = float(match.group(2))
    except OSError as error:
        fail(f"cannot read {log_path}: {error.strerror}")
    for name in ("workload_start_ns", "workload_end_ns"):
        if name not in figures:
            fail(f"{log_path}: no FIGURE {name}")
    if figures["workload_end_ns"] <= figures["workload_start_ns"]:
        fail(f"{log_path}: the window ends before it starts")
    return figures["workload_start_ns"], figures["workload_end_ns"]


# records name the bound module inside the wrapper; the table names the SRAM macro beside it
def sram_name(path):
    parts = path.split(".")
    if len(parts) < 4 or parts[-1] != "sram_duty" or "dut" not in parts:
        fail(f"unexpected instance {path}")
    return ".".join(parts[parts.index("dut") + 1:-1] + ["u_ram"])


def count(records_path, start, end):
    counts = {}
    try:
        records = open(records_path)
    except OSError as error:
        fail(f"cannot read {records_path}: {error.strerror}")
    with records:
        for number, line in enumerate(records, 1):
            fields = line.split()
            if len(fields) != 3 or fields[2] not in ("0", "1", "x", "z"):
                fail(f"{records_path} line {number}: not a record")
            try:
                time = float(fields[1])
            except ValueError:
                fail(f"{records_path} line {number}: not a time")
            name = sram_name(fields[0])
            cycles, enabled = counts.setdefault(name, [0, 0])
            if not start <= time < end:
                continue
            if fields[2] not in ("0", "1"):
                fail(f"{records_path} line {number}: ce_in of {name} is {fields[2]} inside the window")
            counts[name] = [cycles + 1, enabled + (fields[2] == "1")]
    if len(counts) != 10:
        fail(f"{records_path}: {len(counts)} SRAMs recorded, 10 expected")
    for name, (cycles, enabled) in counts.items():
        if cycles == 0:
            fail(f"{records_path}: no cycle of {name} inside the window {start} to {end} ns")
    return counts


def main():
    parser = argparse.ArgumentParser(description="share of clk_core cycles with each SRAM enabled in the workload window")
    parser.add_argument("log", help="the workload run's log, with the window's FIGURE lines")
    parser.add_argument("records", help="the bound module's record file")
    parser.add_argument("--csv", help="also write the table here")
    args = parser.parse_args()

    start, end = window(args.log)
    counts = count(args.records, start, end)

    rows = []
    for name in sorted(counts):
        cycles, enabled = counts[name]
        rows.append((name, cycles, enabled, 100.0 * enabled / cycles))
    mean = sum(row[3] for row in rows) / len(rows)

    print(f"window {start} to {end} ns")
    print(f"{'SRAM instance':<32} {'cycles':>8} {'enabled':>8} {'duty %':>7}")
    for name, cycles, enabled, duty in rows:
        print(f"{name:<32} {cycles:>8} {enabled:>8} {duty:>7.1f}")
    print(f"{'mean':<32} {'':>8} {'':>8} {mean:>7.1f}")

    if args.csv:
        with open(args.csv, "w", newline="") as out:
            writer = csv.writer(out)
            writer.writerow(["instance", "cycles", "enabled", "duty_pct"])
            for name, cycles, enabled, duty in rows:
                writer.writerow([name, cycles, enabled, f"{duty:.3f}"])
            writer.writerow(["mean", "", "", f"{mean:.3f}"])


if __name__ == "__main__":
    main()
