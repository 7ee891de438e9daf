#!/bin/bash
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/unit-A}
mkdir -p "$out"
verilator --binary --timing -j 4 --x-initial unique --x-assign unique --Mdir "$out/obj" --top-module tb_table \
  -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --timescale 1ns/1ps \
  "$root/rtl/cgp_pkg.sv" "$root/rtl/cgp_clock_gate.sv" "$root/rtl/cgp_sram_clock_gate.sv" \
  "$root/rtl/cgp_sram_data.sv" "$root/rtl/cgp_sram_tag.sv" "$root/rtl/cgp_bank.sv" \
  "$root/rtl/cgp_walker.sv" "$root/rtl/cgp_training.sv" "$root/rtl/cgp_table.sv" \
  "$root/tb/models/fakeram_256x128.sv" "$root/tb/models/fakeram_256x64.sv" \
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  "$root/tests/unit/tb_table.sv" > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
"$out/obj/Vtb_table" +verilator+rand+reset+2 +verilator+seed+${SEED:-1}
