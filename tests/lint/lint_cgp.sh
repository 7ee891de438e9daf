#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."

kit="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
if ! command -v verilator >/dev/null; then
    echo "verilator not found"
    exit 1
fi
if [ ! -f "$kit" ]; then
    echo "clock gate model not found: $kit"
    exit 1
fi

sources=(rtl/cgp_pkg.sv)
for file in rtl/*.sv; do
    [ "$file" = rtl/cgp_pkg.sv ] || sources+=("$file")
done

# every warning of -Wall fails, apart from the waivers in cgp.vlt
if verilator --lint-only -Wall --timescale 1ns/1ps tests/lint/cgp.vlt "${sources[@]}" \
        tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv "$kit" --top-module cgp; then
    echo "lint: 1 passed, 0 failed"
else
    echo "lint: 0 passed, 1 failed"
    exit 1
fi
