#!/usr/bin/env python3
"""Seed sweep of the testbench: every run of each revision's design description with other seeds
and clk_core periods, against the list of known misses."""

import argparse
import concurrent.futures
import hashlib
import json
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FAILURE = re.compile(r"BENCH FAIL|%Error")


def seed_range(text):
    seeds = []
    for part in text.replace(",", " ").split():
        first, _, last = part.partition("-")
        seeds.extend(range(int(first), int(last or first) + 1))
    return seeds


def run_name(plusargs):
    test = [arg[len("+test="):] for arg in plusargs if arg.startswith("+test=")]
    rest = [arg.lstrip("+") for arg in plusargs if not arg.startswith("+test=")]
    return ",".join(test + rest)


# runs of one design description, with the seed set

def runs_of(revision, design):
    runs = {}
    merged = {}
    for entry in design["bench"]["plusargs"]:
        plusargs = [arg for arg in entry.split() if not arg.startswith("+seed=")]
        key = tuple(plusargs)
        if key in runs:
            merged[key].append(entry)
        else:
            runs[key] = run_name(plusargs)
            merged[key] = [entry]
    for key, entries in merged.items():
        if len(entries) > 1:
            print(f"bench-seeds: {revision}: {' and '.join(entries)} become one run, {runs[key]}")
    return [(name, list(key)) for key, name in runs.items()]


# build

def build(revision, design_path, models, verilator, out):
    design = json.load(open(design_path))
    bench = design["bench"]
    sources = design["files"] + models + bench["files"]
    options = [f"-I{path}" for path in design["inc"] + bench["inc"]]
    options += [f"+define+{name}" for name in design.get("defines", []) + bench.get("defines", [])]
    folder = out / revision
    command = shlex.split(verilator) + options + ["--top-module", bench["top"], "--Mdir", str(folder / "obj"),
                                                  "-o", bench["top"]] + sources
    digest = hashlib.sha256(" ".join(command).encode())
    for source in sources:
        digest.update((ROOT / source).read_bytes())
    key = digest.hexdigest()
    binary = folder / "obj" / bench["top"]
    key_file = folder / "build.key"
    if binary.exists() and key_file.exists() and key_file.read_text().strip() == key:
        print(f"bench-seeds: {revision}: build kept")
        return binary, design
    folder.mkdir(parents=True, exist_ok=True)
    key_file.unlink(missing_ok=True)
    start = time.time()
    with open(folder / "build.log", "w") as log:
        status = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not binary.exists():
        print((folder / "build.log").read_text()[-3000:])
        sys.exit(f"bench-seeds: {revision}: the bench did not build (exit {status}), see {folder / 'build.log'}")
    key_file.write_text(key + "\n")
    print(f"bench-seeds: {revision}: built in {time.time() - start:.0f} s")
    return binary, design


# one run

def verdict(log_text, status, timed_out, timeout):
    lines = log_text.splitlines()
    first = next((line.strip() for line in lines if FAILURE.search(line)), "")
    if timed_out:
        return "timeout", first or f"no end within {timeout:g} s"
    kept = [line for line in lines if line.strip() and not line.startswith("- ")]
    last = kept[-1].strip() if kept else ""
    if status != 0:
        cause = f"signal {-status}" if status < 0 else f"exit status {status}"
        return "crash", first or f"{cause}, last line: {last}"
    if first:
        return "fail", first
    if last != "BENCH PASS":
        return "fail", f"no BENCH PASS last line (last line: {last or 'none'})"
    return "pass", ""


def simulate(job, timeout):
    log_path = job["log"]
    log_path.parent.mkdir(parents=True, exist_ok=True)
    start = time.time()
    timed_out = False
    with open(log_path, "w") as log:
        process = subprocess.Popen([str(job["binary"])] + job["args"], cwd=ROOT, stdout=log,
                                   stderr=subprocess.STDOUT)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            status = process.wait()
            timed_out = True
    seconds = time.time() - start
    result, first = verdict(log_path.read_text(errors="replace"), status, timed_out, timeout)
    return dict(job, result=result, first=first, seconds=seconds)


# known misses

def read_misses(path, names, seeds, periods):
    if not Path(path).is_file():
        sys.exit(f"bench-seeds: no list of known misses at {path}")
    misses = {}
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        where = f"{path}:{number}"
        fields = text.split(None, 4)
        parts = fields[4].split(" | ") if len(fields) == 5 else []
        if len(parts) != 2 or not parts[0].strip() or not parts[1].strip():
            sys.exit(f"bench-seeds: {where}: expected revision, run, seed, period, failing line | cause")
        revision, run, seed, period = fields[:4]
        if revision not in names:
            sys.exit(f"bench-seeds: {where}: no revision {revision}")
        if run not in names[revision]:
            sys.exit(f"bench-seeds: {where}: {revision} has no run {run}")
        try:
            key = (revision, run, int(seed), float(period))
        except ValueError:
            sys.exit(f"bench-seeds: {where}: seed {seed} or period {period} is not a number")
        if key in misses:
            sys.exit(f"bench-seeds: {where}: listed twice")
        misses[key] = dict(message=parts[0].strip(), cause=parts[1].strip(), where=where,
                           swept=key[2] in seeds and key[3] in periods)
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--revision", nargs=3, action="append", required=True,
                        metavar=("NAME", "DESIGN", "MODELS"))
    parser.add_argument("--verilator", required=True)
    parser.add_argument("--seeds", default="1-20")
    parser.add_argument("--periods", default="1.25 1.0")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--timeout", type=float, default=120)
    parser.add_argument("--misses", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    out = Path(options.out)
    seeds = seed_range(options.seeds)
    periods = options.periods.split()
    if not seeds or not periods:
        sys.exit("bench-seeds: no seed or no period to run")

    jobs = []
    names = {}
    for revision, design_path, models in options.revision:
        binary, design = build(revision, design_path, models.split(), options.verilator, Path(options.build))
        runs = runs_of(revision, design)
        names[revision] = {name for name, _ in runs}
        for name, plusargs in runs:
            for seed in seeds:
                for period in periods:
                    jobs.append(dict(revision=revision, run=name, seed=seed, period=period, binary=binary,
                                     args=plusargs + [f"+seed={seed}", f"+period_ns={period}"],
                                     log=out / "logs" / revision / name / f"seed{seed}-{period}.log"))
    misses = read_misses(options.misses, names, set(seeds), {float(period) for period in periods})

    shutil.rmtree(out / "logs", ignore_errors=True)
    out.mkdir(parents=True, exist_ok=True)
    print(f"bench-seeds: {len(jobs)} runs, seeds {options.seeds} at clk_core {' and '.join(periods)} ns, "
          f"{options.jobs} at a time, {options.timeout:g} s each")
    start = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        results = list(pool.map(lambda job: simulate(job, options.timeout), jobs))

    # verdict of each run against the list
    unlisted = stale = changed = known = 0
    for result in results:
        miss = misses.get((result["revision"], result["run"], result["seed"], float(result["period"])))
        failed = result["result"] != "pass"
        where = f"{result['revision']} {result['run']} seed {result['seed']} at {result['period']} ns"
        if failed and miss and miss["message"] in result["first"]:
            result["listed"] = "known miss"
            known += 1
            print(f"known miss {where}: {result['first']}")
        elif failed and miss:
            result["listed"] = "changed"
            changed += 1
            print(f"CHANGED {where}: {result['first']}, but {miss['where']} expects '{miss['message']}'")
        elif failed:
            result["listed"] = "unlisted"
            unlisted += 1
            print(f"FAIL {where}: {result['first']}")
        elif miss:
            result["listed"] = "stale"
            stale += 1
            print(f"STALE {where}: passed, but {miss['where']} lists it as a miss ({miss['cause']})")
        else:
            result["listed"] = ""
    not_swept = sum(1 for miss in misses.values() if not miss["swept"])

    table = out / "runs.tsv"
    with open(table, "w") as handle:
        handle.write("revision\trun\tseed\tperiod_ns\tresult\tlist\tseconds\tplusargs\tfirst failing line\n")
        for result in results:
            handle.write("\t".join([result["revision"], result["run"], str(result["seed"]), result["period"],
                                    result["result"], result["listed"], f"{result['seconds']:.1f}",
                                    " ".join(result["args"]), result["first"]]) + "\n")

    passed = sum(1 for result in results if result["result"] == "pass")
    failed = len(results) - passed
    for revision in names:
        mine = [result for result in results if result["revision"] == revision]
        bad = sum(1 for result in mine if result["result"] != "pass")
        print(f"bench-seeds: {revision}: {len(mine) - bad} of {len(mine)} passed")
    print(f"bench-seeds: {known} failures listed as known misses, {unlisted} not listed, {changed} failing otherwise "
          f"than listed, {stale} listed misses passed"
          + (f", {not_swept} listed misses outside this sweep" if not_swept else ""))
    print(f"bench-seeds: table in {table}, logs in {out / 'logs'}, {time.time() - start:.0f} s")
    print(f"bench-seeds: {passed} passed, {failed} failed")
    return 1 if unlisted or changed or stale else 0


if __name__ == "__main__":
    sys.exit(main())
