# power by group and by unit of one sign-off run (make power-groups), and the share of clk_core
# cycles in which each SRAM is enabled on the workload (make sram-duty)

POWER_DIR := $(BUILD)/power-meter
POWER_RUN ?= $(BUILD)/so31-power
POWER_LEVEL ?= cgp
POWER_CASES := tests/cases/power_groups

.PHONY: power-groups power-groups-case sram-duty sram-duty-case

power-groups:
	@mkdir -p $(POWER_DIR)
	@name=$(notdir $(POWER_RUN)); \
	python3 scripts/power_groups.py $(POWER_RUN) --limits signoff/$(POWER_LEVEL).toml \
		--csv $(POWER_DIR)/$$name.csv > $(POWER_DIR)/$$name.txt; status=$$?; \
	cat $(POWER_DIR)/$$name.txt; exit $$status

# A small run folder that the script accepts, and damaged copies of it that must each fail with the
# line given. The good one runs first, so that no case fails for another reason.
define POWER_GROUPS_CASE
rm -rf $(POWER_DIR)/cases/$(1) && cp -r $(POWER_CASES)/run $(POWER_DIR)/cases/$(1) && (cd $(POWER_DIR)/cases/$(1) && $(2)); \
if python3 scripts/power_groups.py $(POWER_DIR)/cases/$(1) --limits signoff/cgp.toml > $(POWER_DIR)/cases/$(1).log 2>&1; then \
	echo "power-groups case $(1): the script passed"; exit 1; \
fi; \
grep -F '$(3)' $(POWER_DIR)/cases/$(1).log || { echo "power-groups case $(1): failed without '$(3)'"; cat $(POWER_DIR)/cases/$(1).log; exit 1; }
endef

power-groups-case:
	@rm -rf $(POWER_DIR)/cases && mkdir -p $(POWER_DIR)/cases
	@python3 scripts/power_groups.py $(POWER_CASES)/run --limits signoff/cgp.toml > $(POWER_DIR)/cases/run.log 2>&1 \
		|| { cat $(POWER_DIR)/cases/run.log; echo "power-groups case: the good run failed"; exit 1; }
	@$(call POWER_GROUPS_CASE,non_number,cp $(ROOT)/$(POWER_CASES)/instances_non_number.tsv power/instances.tsv,instances.tsv line 9: leakage_w is not a number)
	@$(call POWER_GROUPS_CASE,truncated,cp $(ROOT)/$(POWER_CASES)/instances_truncated.tsv power/instances.tsv,instances.tsv line 20: 3 fields)
	@$(call POWER_GROUPS_CASE,no_column,cp $(ROOT)/$(POWER_CASES)/instances_no_column.tsv power/instances.tsv,no column switching_w)
	@$(call POWER_GROUPS_CASE,nine_srams,cp $(ROOT)/$(POWER_CASES)/instances_nine_srams.tsv power/instances.tsv,9 SRAM instances)
	@$(call POWER_GROUPS_CASE,no_clock,cp $(ROOT)/$(POWER_CASES)/activity_no_clock.tcl activity/activity.tcl,no toggle data for u_table.u_bank1.u_tag.u_ram.clk)
	@$(call POWER_GROUPS_CASE,total,cp $(ROOT)/$(POWER_CASES)/report_total.json report.json,differs from report.json)
	@$(call POWER_GROUPS_CASE,no_netlist,rm layout/final.v,missing file)
	@echo "power-groups cases: 7 of 7 failed as expected"

# Enable duty of the ten SRAMs: the bench as make bench builds it, with a module bound to each SRAM
# wrapper that records ce_in at every clk_core edge. DUTY_RTL may name another copy of rtl/.
DUTY_RTL ?= rtl
DUTY_TAG ?= worktree
DUTY_PERIOD ?= 1.25 1.0
DUTY_DIR = $(POWER_DIR)/duty/$(DUTY_TAG)
DUTY_SOURCES = $(DUTY_RTL)/cgp_pkg.sv $(filter-out $(DUTY_RTL)/cgp_pkg.sv,$(sort $(wildcard $(DUTY_RTL)/*.sv))) \
	$(BENCH_MODELS) tb/cgp_model.sv tb/cgp_tb.sv tests/duty/sram_duty.sv

$(DUTY_DIR)/obj/$(BENCH_TOP): $(DUTY_SOURCES)
	mkdir -p $(DUTY_DIR)
	$(BENCH_VERILATOR) -j 4 \
		--top-module $(BENCH_TOP) --Mdir $(DUTY_DIR)/obj -o $(BENCH_TOP) $(DUTY_SOURCES) \
		> $(DUTY_DIR)/build.log 2>&1 || (tail -n 30 $(DUTY_DIR)/build.log; exit 1)

sram-duty: $(DUTY_DIR)/obj/$(BENCH_TOP)
	@for period in $(DUTY_PERIOD); do \
	  timeout 120 $(DUTY_DIR)/obj/$(BENCH_TOP) +test=workload +period_ns=$$period \
	    +duty_records=$(DUTY_DIR)/records-$$period.txt > $(DUTY_DIR)/workload-$$period.log 2>&1; \
	  if [ "$$(grep -v '^- \|^$$' $(DUTY_DIR)/workload-$$period.log | tail -n 1)" != "BENCH PASS" ]; then \
	    echo "sram-duty: the workload run at $$period ns did not pass, see $(DUTY_DIR)/workload-$$period.log"; exit 1; \
	  fi; \
	  echo "$(DUTY_TAG), clk_core at $$period ns:"; \
	  python3 tests/duty/sram_duty.py $(DUTY_DIR)/workload-$$period.log $(DUTY_DIR)/records-$$period.txt \
	    --csv $(DUTY_DIR)/duty-$$period.csv | tee $(DUTY_DIR)/duty-$$period.txt; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || exit 1; \
	done

# a workload log without the window's figures must be refused
sram-duty-case:
	@mkdir -p $(POWER_DIR)/cases
	@if python3 tests/duty/sram_duty.py tests/cases/sram_duty/workload_no_window.log tests/cases/sram_duty/records.txt \
	    > $(POWER_DIR)/cases/sram_duty.log 2>&1; then \
	  echo "sram-duty case: the script passed"; exit 1; \
	fi
	@grep -F 'no FIGURE workload_end_ns' $(POWER_DIR)/cases/sram_duty.log \
		|| { echo "sram-duty case: failed without 'no FIGURE workload_end_ns'"; cat $(POWER_DIR)/cases/sram_duty.log; exit 1; }
	@echo "sram-duty case: refused as expected"
