CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SRAM_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv

# scan shift
SCAN_SHIFT_DIR ?= $(BUILD)/scan-shift
SCAN_NETLIST ?= $(CGP_BUILD)/final.v
SCAN_REPORT ?= $(FLOW_REPORTS)/scan_chains.txt
SCAN_SHIFT_SOURCES := $(SCAN_SHIFT_DIR)/netlist_rvt.v \
	$(addprefix $(CELL_MODELS)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v) \
	$(CELL_MODELS)/empty.v tests/scan_shift/sequential_cells.v $(SRAM_MODELS) tests/scan_shift/scan_shift_tb.sv
# The C++ is compiled without optimization, which takes a quarter of the optimized
# build's time, and the run still ends within a second.
SCAN_SHIFT_VERILATOR := verilator --binary --timing -j 4 -CFLAGS -O0 --timescale 1ns/1ps \
	-Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --x-initial unique --x-assign unique \
	--top-module scan_shift_tb --Mdir $(SCAN_SHIFT_DIR)/obj -o scan_shift_tb

.PHONY: scan-shift xprop

scan-shift: route
	@test -s '$(SCAN_NETLIST)' || { echo "scan-shift: FAIL, no netlist at $(SCAN_NETLIST)"; exit 1; }
	@test -s '$(SCAN_REPORT)' || { echo "scan-shift: FAIL, no chain report at $(SCAN_REPORT)"; exit 1; }
	@mkdir -p $(SCAN_SHIFT_DIR)

	@# the platform models the RVT flavor only, and the flavors share their functions
	@sed -E 's/\b([A-Za-z0-9]+_ASAP7_75t)_(L|SL)\b/\1_R/g' '$(SCAN_NETLIST)' > $(SCAN_SHIFT_DIR)/netlist_rvt.v

	@flops=$$(grep -cE '^\s*SDFH' $(SCAN_SHIFT_DIR)/netlist_rvt.v); \
	chained=$$(awk '$$1 == "chain" { sum += $$5 } END { print sum + 0 }' '$(SCAN_REPORT)'); \
	echo "scan-shift: $$flops scan flip-flops in the netlist, $$chained on the report's chains"; \
	[ "$$flops" -eq "$$chained" ] || { echo "scan-shift: FAIL, the report's chains do not hold every scan flip-flop"; exit 1; }

	@# the build is kept while its inputs are unchanged
	@key=$$( { echo '$(SCAN_SHIFT_VERILATOR)'; cat $(SCAN_SHIFT_SOURCES); } | sha256sum | cut -c1-64); \
	if [ -x $(SCAN_SHIFT_DIR)/obj/scan_shift_tb ] && [ "$$(cat $(SCAN_SHIFT_DIR)/key 2>/dev/null)" = "$$key" ]; then \
		echo "scan-shift: build kept"; \
	else \
		rm -f $(SCAN_SHIFT_DIR)/key; \
		start=$$(date +%s); \
		$(SCAN_SHIFT_VERILATOR) $(SCAN_SHIFT_SOURCES) > $(SCAN_SHIFT_DIR)/build.log 2>&1 \
			|| { tail -n 30 $(SCAN_SHIFT_DIR)/build.log; exit 1; }; \
		echo "scan-shift: built in $$(( $$(date +%s) - start )) s"; \
		echo $$key > $(SCAN_SHIFT_DIR)/key; \
	fi

	@start=$$(date +%s.%N); \
	timeout 300 $(SCAN_SHIFT_DIR)/obj/scan_shift_tb +report='$(SCAN_REPORT)' +verilator+rand+reset+2 +verilator+seed+1 \
		> $(SCAN_SHIFT_DIR)/run.log 2>&1; \
	status=$$?; \
	grep -E '^(chain|test_mode|SCAN)' $(SCAN_SHIFT_DIR)/run.log; \
	printf 'scan-shift: run took %.1f s\n' "$$(awk "BEGIN { print $$(date +%s.%N) - $$start }")"; \
	[ $$status -eq 0 ] && grep -q '^SCAN SHIFT PASS' $(SCAN_SHIFT_DIR)/run.log && ! grep -q '^SCAN FAIL\|%Error' $(SCAN_SHIFT_DIR)/run.log

# X propagation
XPROP_DIR ?= $(BUILD)/xprop
XPROP_RTL ?= rtl/cgp_pkg.sv $(filter-out rtl/cgp_pkg.sv,$(sort $(wildcard rtl/*.sv)))
XPROP_SOURCES = $(XPROP_RTL) $(SRAM_MODELS) $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v tests/xprop/xprop_tb.sv

xprop:
	@mkdir -p $(XPROP_DIR)
	@printf '%s\n' $(XPROP_SOURCES) > $(XPROP_DIR)/files.f
	@start=$$(date +%s.%N); \
	timeout 300 $(call FOUR_STATE_RUN,$(XPROP_DIR)/files.f,xprop_tb) > $(XPROP_DIR)/run.log 2>&1; \
	status=$$?; \
	grep -E 'checked in|events,|XPROP' $(XPROP_DIR)/run.log; \
	printf 'xprop: run took %.1f s\n' "$$(awk "BEGIN { print $$(date +%s.%N) - $$start }")"; \
	[ $$status -eq 0 ] && [ "$$(tail -n 1 $(XPROP_DIR)/run.log)" = "XPROP PASS" ] && ! grep -q 'XPROP FAIL' $(XPROP_DIR)/run.log

# ring register map: the interface document's table, the RTL's decode and the hand-off map
REGISTER_MAP_CASES = tests/cases/register_map_wrong.rst tests/cases/register_map_unparsed.rst

.PHONY: register-map check-register-map check-register-map-cases

register-map: doc/interface.rst scripts/register_map.py
	python3 scripts/register_map.py generate

check-register-map:
	python3 scripts/register_map.py check

# each wrong copy of the table must fail the check
check-register-map-cases:
	@for case in $(REGISTER_MAP_CASES); do \
	  echo "$$case:"; \
	  if python3 scripts/register_map.py check --doc $$case; then \
	    echo "check-register-map-cases: FAIL, $$case passed the check"; exit 1; \
	  fi; \
	done
	@rm -rf $(BUILD)/register-map-case && mkdir -p $(BUILD)/register-map-case && cp -r rtl $(BUILD)/register-map-case/
	@sed -i '0,/high <= .0;/s//high <= 24'"'"'d1;/' $(BUILD)/register-map-case/rtl/cgp_registers.sv
	@echo "a copy of the RTL whose gated counters reset their upper bits to 1:"
	@if python3 scripts/register_map.py check --rtl $(BUILD)/register-map-case/rtl; then \
	  echo "check-register-map-cases: FAIL, the copy passed the check"; exit 1; \
	fi
	@echo "check-register-map-cases: PASS, every wrong copy failed the check"

# The SRAM clock gates' checks on copies of the RTL: one whose data SRAM gates open on every
# pending write, not only for the write's way, and one whose gates are always open, as with a
# test enable stuck high. The target passes only if each copy's training run stops on its check.
SRAM_GATE_CASE := $(BUILD)/sram-gate-case
SRAM_GATE_CASES := sram_gate_enable_every_way:'SRAM clock gate: ' sram_gate_always_open:'SRAM clock gate: clock edge with ce_in low'

.PHONY: sram-gate-enable-case
sram-gate-enable-case:
	@for item in $(SRAM_GATE_CASES); do \
	  name=$${item%%:*}; message=$${item#*:}; copy=$(SRAM_GATE_CASE)/$$name; \
	  rm -rf $$copy && mkdir -p $$copy && cp -r rtl $$copy/ && \
	  patch -p1 --fuzz=0 -d $$copy < tests/cases/$$name.patch > /dev/null || exit 1; \
	  rtl="$$copy/rtl/cgp_pkg.sv $$(ls $$copy/rtl/*.sv | grep -v cgp_pkg.sv | sort | tr '\n' ' ')"; \
	  if $(MAKE) --no-print-directory bench-run-training BENCH_DIR=$$copy/bench BENCH_RTL="$$rtl" > $$copy/run.log 2>&1; then \
	    cat $$copy/run.log; echo "SRAM gate case $$name: the run passed"; exit 1; fi; \
	  grep -m1 'FAIL training' $$copy/run.log; \
	  grep -q "$$message" $$copy/bench/training.log || { echo "SRAM gate case $$name: no '$$message'"; exit 1; }; \
	  echo "SRAM gate case $$name: the check stopped the run"; \
	done
