#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."

kit="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
build=build/unit-B
mkdir -p "$build"

if ! command -v verilator >/dev/null; then
    echo "verilator not found"
    exit 1
fi
if [ ! -f "$kit" ]; then
    echo "clock gate model not found: $kit"
    exit 1
fi

passed=0
failed=0

# build and run one test; a build error or a missing result line counts as a failure
run() {
    local name=$1
    local top=$2
    shift 2
    local folder="$build/$name"
    local log="$folder.log"
    rm -rf "$folder"
    if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
            --Mdir "$folder" --top-module "$top" -o "$top" "$@" "$kit" >"$log" 2>&1; then
        echo "$name: build failed, see $log"
        failed=$((failed + 1))
        return
    fi
    if ! timeout 600 "$folder/$top" >"$folder/run.log" 2>&1; then
        echo "$name: simulation ended with an error"
    fi
    local result
    result=$(grep -E '^[a-z ()0-9]+: [0-9]+ passed, [0-9]+ failed$' "$folder/run.log" | tail -n 1 || true)
    if [ -z "$result" ]; then
        echo "$name: no result"
        tail -n 20 "$folder/run.log"
        failed=$((failed + 1))
        return
    fi
    echo "$name: ${result#*: }"
    grep -v -E 'passed, [0-9]+ failed$|^- ' "$folder/run.log" | head -n 20 || true
    passed=$((passed + $(echo "${result#*: }" | awk '{print $1}')))
    failed=$((failed + $(echo "${result#*: }" | awk '{print $3}')))
}

rtl="rtl/cgp_pkg.sv rtl/cgp_clock_gate.sv rtl/cgp_sync.sv"

run intake_32 intake_test $rtl rtl/cgp_intake.sv tests/unit/intake_test.sv
run intake_20 intake_test -GSTACK_DEPTH=20 -GSEED=7 $rtl rtl/cgp_intake.sv tests/unit/intake_test.sv
run output output_test $rtl rtl/cgp_candidate_queue.sv rtl/cgp_output.sv tests/unit/output_test.sv
run ring ring_test $rtl rtl/cgp_reset_sync.sv rtl/cgp_ring_node.sv rtl/cgp_registers.sv tests/unit/ring_test.sv

# a longer sweep than the default 40 seeds runs the built test with +seeds=N and +first_seed=N
run ring_stress ring_stress_test $rtl rtl/cgp_reset_sync.sv rtl/cgp_ring_node.sv rtl/cgp_registers.sv tests/unit/ring_stress_test.sv

# the whole block, for the hookup of the table
all=$(ls rtl/*.sv | grep -v -e cgp_pkg.sv -e cgp_clock_gate.sv -e cgp_sync.sv)
run top top_test $rtl $all tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv tests/unit/top_test.sv

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
