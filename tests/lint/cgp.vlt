`verilator_config

// kit cell models, read where they lie
lint_off -file "*/asap7sc7p5t_SEQ_RVT_TT_220101.v"
lint_off -rule SPECIFYIGN -file "*/asap7sc7p5t_SEQ_RVT_TT_220101.v"

// scan_in is connected only when the flow stitches the scan chains
lint_off -rule UNUSEDSIGNAL -file "*rtl/cgp.sv" -match "*'scan_in'*"

// the partial tag uses the line above the set index bits only
lint_off -rule UNUSEDSIGNAL -file "*rtl/cgp_pkg.sv" -match "*'line'[8:0]*"

// only the counters that take the low byte's carry read the upper sum
lint_off -rule UNUSEDSIGNAL -file "*rtl/cgp_registers.sv" -match "*'high_next'*"
