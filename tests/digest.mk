# make bench-digest: workload, training and working_sets at both clk_core periods must apply the same
# events and credit latencies, whatever the core cycles that a ring access takes

BENCH_DIGEST_RUNS := workload training working_sets
BENCH_DIGEST_PERIODS := 1.25 1.0

.PHONY: bench-digest bench-digest-case

bench-digest: $(BENCH_DIR)/obj/$(BENCH_TOP)
	@mkdir -p $(BENCH_DIR)/digest; failed=0; \
	for run in $(BENCH_DIGEST_RUNS); do \
	  for period in $(BENCH_DIGEST_PERIODS); do \
	    log=$(BENCH_DIR)/digest/$$run-$$period.log; \
	    timeout 120 $(BENCH_DIR)/obj/$(BENCH_TOP) +test=$$run +period_ns=$$period > $$log 2>&1; \
	    grep '^event digest\|^credit digest' $$log > $$log.digest; \
	    echo "$$run at $$period ns: $$(paste -sd ',' $$log.digest | sed 's/,/, /')"; \
	    if [ "$$(grep -v '^- \|^$$' $$log | tail -n 1)" != "BENCH PASS" ] || [ $$(wc -l < $$log.digest) -ne 2 ]; then \
	      echo "$$run at $$period ns: the run did not pass with both digests"; failed=1; \
	    fi; \
	  done; \
	  first=$(BENCH_DIR)/digest/$$run-$(firstword $(BENCH_DIGEST_PERIODS)).log.digest; \
	  for period in $(wordlist 2,9,$(BENCH_DIGEST_PERIODS)); do \
	    if ! cmp -s $$first $(BENCH_DIR)/digest/$$run-$$period.log.digest; then \
	      echo "$$run: the digests differ between $(firstword $(BENCH_DIGEST_PERIODS)) and $$period ns"; failed=1; \
	    fi; \
	  done; \
	done; \
	if [ $$failed -eq 0 ]; then echo "bench-digest: $(words $(BENCH_DIGEST_RUNS)) runs the same at $(BENCH_DIGEST_PERIODS) ns"; \
	else echo "bench-digest: failed"; exit 1; fi

# The check on a bench whose workload source also draws in every idle core cycle, as the single
# stream did. The target passes only if the check fails there on a difference of digests.
BENCH_DIGEST_CASE := $(BUILD)/bench-digest-case

bench-digest-case:
	rm -rf $(BENCH_DIGEST_CASE) && mkdir -p $(BENCH_DIGEST_CASE)
	cp -r tb $(BENCH_DIGEST_CASE)/
	patch -p1 --fuzz=0 -d $(BENCH_DIGEST_CASE) < tests/cases/bench_digest_idle_draw.patch
	if $(MAKE) --no-print-directory bench-digest BENCH_DIR=$(BENCH_DIGEST_CASE)/bench \
	    BENCH_SOURCES="$(BENCH_RTL) $(BENCH_MODELS) $(BENCH_DIGEST_CASE)/tb/cgp_model.sv $(BENCH_DIGEST_CASE)/tb/cgp_tb.sv" \
	    > $(BENCH_DIGEST_CASE)/digest.log 2>&1; then \
	  cat $(BENCH_DIGEST_CASE)/digest.log; echo "digest case: the check passed"; exit 1; fi
	grep -v '^make' $(BENCH_DIGEST_CASE)/digest.log
	grep -q 'digests differ' $(BENCH_DIGEST_CASE)/digest.log
	echo "digest case: refused for digests that differ"
