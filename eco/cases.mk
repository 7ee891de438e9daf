# release 1.1's bench cases against release 1.0: a second copy with every ECO patch but 11-rtl
ECO_1_0_BUILD = build/eco-1.0
ECO_1_0_PATCHES = $(filter-out eco/11-rtl.patch,$(sort $(wildcard eco/*.patch)))
ECO_CASES_DIR = build/eco-cases
ECO_NEW_CASES ?= first_hop_1 first_hop_2 first_hop_3 first_new_walk_0 first_new_walk_1 first_new_walk_2 \
	first_other_thread first_both_stop first_carry_stop first_new_walk_late first_in_flight first_after_sweep

# Release 1.0 passes these too: a first hop that must be made, and a core reset in the stop cycle,
# which the specification gives the same effect in both releases. They must pass on release 1.1.
ECO_KEPT_CASES ?= first_carry_made first_reset_stop
ECO_BENCH = $(ECO_BUILD)/bench/obj/cgp_tb

# the testbench of the copy in ECO_BUILD, with the files of its own design.json
.PHONY: eco-bench-build
eco-bench-build: $(ECO_BENCH)

$(ECO_BENCH): $(ECO_SOURCES_KEY)
	mkdir -p $(ECO_BUILD)/bench
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module cgp_tb --Mdir $(@D) -o cgp_tb \
		$$($(ECO_FILE_LIST) $(ECO_SOURCES)) $(ECO_SOURCES)/tb/models/fakeram_256x128.sv \
		$(ECO_SOURCES)/tb/models/fakeram_256x64.sv $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
		$(ECO_SOURCES)/tb/cgp_model.sv $(ECO_SOURCES)/tb/cgp_tb.sv > $(ECO_BUILD)/bench/build.log 2>&1 \
		|| { tail -n 30 $(ECO_BUILD)/bench/build.log; exit 1; }

# Each case runs alone (+case) on both releases. A new case must fail on release 1.0 by a
# difference that the bench finds before its closing register check, which also fails there on the
# identification value alone. A kept case must only run there. A crash, a time-out or a case that
# the bench does not know is never a pass.
.PHONY: eco-cases-1.0
eco-cases-1.0:
	$(MAKE) --no-print-directory ECO_BUILD=$(ECO_1_0_BUILD) ECO_PATCHES="$(ECO_1_0_PATCHES)" eco-bench-build
	$(MAKE) --no-print-directory eco-bench-build
	@mkdir -p $(ECO_CASES_DIR); failed=0; \
	for name in $(ECO_NEW_CASES) $(ECO_KEPT_CASES); do \
	  line="$$name:"; separator=""; good=1; \
	  kept=$$(echo " $(ECO_KEPT_CASES) " | grep -c " $$name "); \
	  for release in 1.0 1.1; do \
	    bench=$$([ $$release = 1.0 ] && echo $(ECO_1_0_BUILD) || echo $(ECO_BUILD))/bench/obj/cgp_tb; \
	    log=$(ECO_CASES_DIR)/$$name-$$release.log; \
	    timeout 120 $$bench +test=recursion_stop +case=$$name +period_ns=$(BENCH_PERIOD) > $$log 2>&1; status=$$?; \
	    last="$$(grep -v '^- \|^$$' $$log | tail -n 1)"; \
	    first="$$(grep -m1 'BENCH FAIL' $$log | sed 's/^BENCH FAIL //')"; \
	    if [ $$status -ne 0 ] || grep -q '%Error' $$log; then verdict="did not run (status $$status)"; \
	    elif [ "$$last" = "BENCH PASS" ] && [ -z "$$first" ]; then verdict=PASS; \
	    elif echo "$$first" | grep -q 'unknown case\|watchdog'; then verdict="did not run ($$first)"; \
	    elif echo "$$first" | grep -q 'register 00 '; then verdict="PASS but for the identification"; \
	    else verdict="FAIL ($$first)"; fi; \
	    line="$$line$$separator release $$release $$verdict"; separator=";"; \
	    case "$$kept $$release $$verdict" in "0 1.0 FAIL"*|*" 1.1 PASS") ;; "1 1.0 PASS"*|"1 1.0 FAIL"*) ;; *) good=0 ;; esac; \
	  done; \
	  echo "$$line"; [ $$good -eq 1 ] || failed=$$((failed + 1)); \
	done; \
	echo "eco-cases-1.0: $$(( $(words $(ECO_NEW_CASES) $(ECO_KEPT_CASES)) - failed )) of $(words $(ECO_NEW_CASES) $(ECO_KEPT_CASES)) cases as required:" \
	  "$(words $(ECO_NEW_CASES)) to fail on release 1.0 and pass on release 1.1, $(words $(ECO_KEPT_CASES)) to pass on release 1.1"; \
	[ $$failed -eq 0 ]

# Planted faults in release 1.1's logic: each copy is the ECO copy with one patch of
# tests/cases/eco-faults applied last, and its whole recursion_stop run must fail. A build error, a
# crash, a time-out or a run that passes fails the target.
ECO_FAULTS_DIR = build/eco-faults
ECO_FAULT_PATCHES ?= $(sort $(wildcard tests/cases/eco-faults/*.patch))

.PHONY: eco-cases-faults
eco-cases-faults:
	@mkdir -p $(ECO_FAULTS_DIR); failed=0; \
	for patch in $(ECO_FAULT_PATCHES); do \
	  name=$$(basename $$patch .patch); build=$(ECO_FAULTS_DIR)/$$name; log=$$build/recursion_stop.log; \
	  if ! $(MAKE) --no-print-directory ECO_BUILD=$$build ECO_PATCHES="$(sort $(wildcard eco/*.patch)) $$patch" \
	      eco-bench-build > $$build.log 2>&1; then \
	    verdict="did not build ($$(tail -n 1 $$build.log))"; \
	  else \
	    timeout 120 $$build/bench/obj/cgp_tb +test=recursion_stop +period_ns=$(BENCH_PERIOD) > $$log 2>&1; status=$$?; \
	    last="$$(grep -v '^- \|^$$' $$log | tail -n 1)"; \
	    first="$$(grep -m1 'BENCH FAIL' $$log | sed 's/^BENCH FAIL //')"; \
	    if [ $$status -ne 0 ] || grep -q '%Error' $$log; then verdict="did not run (status $$status)"; \
	    elif echo "$$first" | grep -q 'unknown case\|watchdog'; then verdict="did not run ($$first)"; \
	    elif [ -n "$$first" ]; then verdict="caught ($$first)"; \
	    elif [ "$$last" = "BENCH PASS" ]; then verdict="survived, the run passed"; \
	    else verdict="did not run (no verdict)"; fi; \
	  fi; \
	  echo "$$name: $$verdict"; case "$$verdict" in caught*) ;; *) failed=$$((failed + 1)) ;; esac; \
	done; \
	echo "eco-cases-faults: $$(( $(words $(ECO_FAULT_PATCHES)) - failed )) of $(words $(ECO_FAULT_PATCHES)) planted faults caught"; \
	[ $$failed -eq 0 ] && [ $(words $(ECO_FAULT_PATCHES)) -ne 0 ]
