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
BENCH_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style

.PHONY: bench bench-build bench-four-state $(addprefix bench-run-,$(BENCH_RUNS))

bench-build: $(BENCH_DIR)/obj/$(BENCH_TOP)

$(BENCH_DIR)/obj/$(BENCH_TOP): $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)
	$(BENCH_VERILATOR) -j 4 \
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

# Seed sweep, outside CI: every run of both revisions' design descriptions with seeds 1 to 20 at both
# clk_core periods. A run's own seed is replaced, so the two random runs become one. The target fails
# on a failing run that tests/bench_seed_misses.txt does not list, on a listed one that passes, and on
# one that fails with another line than the list gives.
BENCH_SEEDS_DIR ?= $(BUILD)/bench-seeds
BENCH_SEEDS_RESULTS ?= $(BENCH_SEEDS_DIR)
BENCH_SEEDS ?= 1-20
BENCH_SEEDS_PERIODS ?= 1.25 1.0
BENCH_SEEDS_JOBS ?= 8
BENCH_SEEDS_TIMEOUT ?= 120
BENCH_SEEDS_MISSES ?= tests/bench_seed_misses.txt
BENCH_SEEDS_BASE_DESIGN ?= design.json
BENCH_SEEDS_ECO_DESIGN ?= $(ECO_BUILD)/design.json

.PHONY: bench-seeds
bench-seeds: eco-sources
	@python3 tests/bench_seeds.py --build $(BENCH_SEEDS_DIR) --out $(BENCH_SEEDS_RESULTS) --misses $(BENCH_SEEDS_MISSES) \
		--seeds '$(BENCH_SEEDS)' --periods '$(BENCH_SEEDS_PERIODS)' --jobs $(BENCH_SEEDS_JOBS) --timeout $(BENCH_SEEDS_TIMEOUT) \
		--verilator '$(BENCH_VERILATOR) -j $(BENCH_SEEDS_JOBS)' \
		--revision base $(BENCH_SEEDS_BASE_DESIGN) '$(BENCH_MODELS)' \
		--revision eco $(BENCH_SEEDS_ECO_DESIGN) '$(patsubst tb/%,$(ECO_SOURCES)/tb/%,$(BENCH_MODELS))'

# The target on bad inputs, each of which must fail it with the line given: an unknown test in the
# base's run list, a listed miss that passes, a listed miss whose failing line differs, and a time-out.
# The stale and changed entries are added to the list here, so the cases hold with an empty list.
BENCH_SEEDS_CASES := $(BUILD)/bench-seeds-cases

define BENCH_SEEDS_CASE
if $(MAKE) --no-print-directory bench-seeds BENCH_SEEDS_RESULTS=$(BENCH_SEEDS_CASES)/$(1) $(3) > $(BENCH_SEEDS_CASES)/$(1).log 2>&1; then \
	echo "bench-seeds case $(1): the target passed"; exit 1; \
fi; \
grep -F '$(2)' $(BENCH_SEEDS_CASES)/$(1).log | head -n 1 | grep . || { echo "bench-seeds case $(1): failed without '$(2)'"; tail -n 5 $(BENCH_SEEDS_CASES)/$(1).log; exit 1; }
endef

.PHONY: bench-seeds-cases
bench-seeds-cases: eco-sources
	@rm -rf $(BENCH_SEEDS_CASES) && mkdir -p $(BENCH_SEEDS_CASES)
	@sed 's/"+test=workload"/"+test=no_such_run"/' design.json > $(BENCH_SEEDS_CASES)/design.json
	@{ cat $(BENCH_SEEDS_MISSES); echo 'base workload 1 1.25 BENCH PASS | a passing run'; } > $(BENCH_SEEDS_CASES)/stale.txt
	@{ cat $(BENCH_SEEDS_MISSES); echo 'base no_such_run 1 1.25 a line the run does not print | an unknown test'; } > $(BENCH_SEEDS_CASES)/changed.txt
	@$(call BENCH_SEEDS_CASE,plusarg,FAIL base no_such_run seed 1 at 1.25 ns: BENCH FAIL,BENCH_SEEDS=1 BENCH_SEEDS_PERIODS=1.25 BENCH_SEEDS_BASE_DESIGN=$(BENCH_SEEDS_CASES)/design.json)
	@$(call BENCH_SEEDS_CASE,stale,STALE base workload seed 1 at 1.25 ns,BENCH_SEEDS=1 BENCH_SEEDS_PERIODS=1.25 BENCH_SEEDS_MISSES=$(BENCH_SEEDS_CASES)/stale.txt)
	@$(call BENCH_SEEDS_CASE,changed,CHANGED base no_such_run seed 1 at 1.25 ns,BENCH_SEEDS=1 BENCH_SEEDS_PERIODS=1.25 BENCH_SEEDS_BASE_DESIGN=$(BENCH_SEEDS_CASES)/design.json BENCH_SEEDS_MISSES=$(BENCH_SEEDS_CASES)/changed.txt)
	@$(call BENCH_SEEDS_CASE,timeout,FAIL base workload seed 1 at 1.25 ns: no end within 0.05 s,BENCH_SEEDS=1 BENCH_SEEDS_PERIODS=1.25 BENCH_SEEDS_TIMEOUT=0.05)
	@echo "bench-seeds cases: 4 of 4 failed as expected"
