# testbench runs: make bench (Verilator, every run), make bench-four-state (one run in four states)
# run NAME is +test=NAME, randomN is +test=random +seed=N, and ring_slow_core is the ring run with clk_core at 20 ns

BENCH_DIR := $(BUILD)/bench
BENCH_TOP := cgp_tb
BENCH_PERIOD := 1.25
BENCH_RTL := rtl/cgp_pkg.sv $(filter-out rtl/cgp_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_SOURCES := $(BENCH_RTL) $(BENCH_MODELS) tb/cgp_model.sv tb/cgp_tb.sv
BENCH_RUNS := workload latency training working_sets recursion redirect credits resets ring ring_slow_core random1 random2
BENCH_FOUR_STATE_RUN := training

.PHONY: bench bench-build bench-four-state $(addprefix bench-run-,$(BENCH_RUNS))

bench-build: $(BENCH_DIR)/obj/$(BENCH_TOP)

$(BENCH_DIR)/obj/$(BENCH_TOP): $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
		--top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/obj -o $(BENCH_TOP) $(BENCH_SOURCES) \
		> $(BENCH_DIR)/build.log 2>&1 || (tail -n 30 $(BENCH_DIR)/build.log; exit 1)

# a run passes when its last line is BENCH PASS
$(addprefix bench-run-,$(BENCH_RUNS)): bench-run-%: $(BENCH_DIR)/obj/$(BENCH_TOP)
	@case '$*' in random*) args="+test=random +seed=$$(echo '$*' | tr -d a-z)" ;; \
		ring_slow_core) args="+test=ring +core_period_ns=20" ;; *) args="+test=$*" ;; esac; \
	start=$$(date +%s.%N); \
	timeout 120 $(BENCH_DIR)/obj/$(BENCH_TOP) $$args +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$*.log 2>&1; \
	end=$$(date +%s.%N); \
	grep '^FIGURE' $(BENCH_DIR)/$*.log | sed 's/^/$*: /'; \
	last="$$(grep -v '^- \|^$$' $(BENCH_DIR)/$*.log | tail -n 1)"; \
	if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $(BENCH_DIR)/$*.log; then \
		printf 'PASS %s (%.1f s)\n' '$*' "$$(awk "BEGIN { print $$end - $$start }")"; \
	else \
		printf 'FAIL %s (%.1f s): %s\n' '$*' "$$(awk "BEGIN { print $$end - $$start }")" "$$(grep -m1 'BENCH FAIL\|%Error' $(BENCH_DIR)/$*.log)"; \
		exit 1; \
	fi

bench: $(BENCH_DIR)/obj/$(BENCH_TOP)
	@failed=0; for run in $(BENCH_RUNS); do $(MAKE) --no-print-directory bench-run-$$run || failed=$$((failed + 1)); done; \
	echo "bench: $$(( $(words $(BENCH_RUNS)) - failed )) passed, $$failed failed"; [ $$failed -eq 0 ]

bench-four-state:
	mkdir -p $(BENCH_DIR)/four-state
	printf '%s\n' $(BENCH_SOURCES) > $(BENCH_DIR)/four-state/files.f
	$(call FOUR_STATE_RUN,$(BENCH_DIR)/four-state/files.f,$(BENCH_TOP)) \
		+test=$(BENCH_FOUR_STATE_RUN) +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/four-state/$(BENCH_FOUR_STATE_RUN).log 2>&1; \
		status=$$?; tail -n 3 $(BENCH_DIR)/four-state/$(BENCH_FOUR_STATE_RUN).log; \
		[ $$status -eq 0 ] && [ "$$(tail -n 1 $(BENCH_DIR)/four-state/$(BENCH_FOUR_STATE_RUN).log)" = "BENCH PASS" ]
