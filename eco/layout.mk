# The ECO revision's layout: the edit and the hold repair as stages on the routed base database,
# then the flow's final report and GDS. Each step runs again only when its inputs' content changed.
CGP_ECO_BUILD = build/cgp_eco
ECO_FLOW_WORK = $(CGP_ECO_BUILD)/orfs
ECO_FLOW_RESULTS = $(ECO_FLOW_WORK)/results/asap7/cgp/eco
ECO_FLOW_LOGS = $(ECO_FLOW_WORK)/logs/asap7/cgp/eco
ECO_FLOW_REPORTS = $(ECO_FLOW_WORK)/reports/asap7/cgp/eco
ECO_FLOW_MAKE_IN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(1) FLOW_VARIANT=eco NUM_CORES=8 DONT_USE_CELLS='$(DONT_USE_CELLS)'
ECO_FLOW_MAKE = $(call ECO_FLOW_MAKE_IN,$(ECO_FLOW_WORK))

# Hold repair on the ECO's paths: every path through the taken spares and the nets whose pins
# changed gets at least ECO_HOLD_TARGET_PS of hold slack at FF, from free spares within
# ECO_HOLD_DISTANCE_UM of its endpoint. The pool holds one buffer in each regular island, so the
# distance is 2.5 island pitches of 35.8 um, which reaches the islands around the endpoint's own.
ECO_HOLD_TARGET_PS ?= 0
ECO_HOLD_DISTANCE_UM ?= 90
ECO_HOLD_ROUNDS ?= 6
ECO_HOLD_FUNC_SDC ?= constraints/cgp_func_1g.sdc
# The timing sessions of each round, four side by side.
ECO_HOLD_TIMER ?= openroad -no_splash -threads 1 -exit

# The hold stage as a flow call. Arguments: the flow's work folder, the target in ps and the
# distance in um.
ECO_HOLD_RUN = CGP_HOLD_TARGET_PS=$(2) CGP_HOLD_DISTANCE_UM=$(3) CGP_HOLD_ROUNDS=$(ECO_HOLD_ROUNDS) \
	CGP_HOLD_FUNC_SDC=$(CURDIR)/$(ECO_HOLD_FUNC_SDC) CGP_HOLD_SHIFT_SDC=$(CURDIR)/constraints/cgp_shift.sdc \
	CGP_HOLD_TIMER='$(ECO_HOLD_TIMER)' CGP_HOLD_TIMING_SCRIPT=$(CURDIR)/eco/timing_report.tcl \
	CGP_HOLD_WORK=$(CURDIR)/$(1)/hold CGP_HOLD_EDIT_SUMMARY=$(CURDIR)/$(ECO_FLOW_REPORTS)/eco_edit_summary.txt \
	$(call ECO_FLOW_MAKE_IN,$(1)) run RUN_SCRIPT=$(CURDIR)/eco/hold_repair.tcl RUN_LOG_NAME_STEM=5_eco_hold
ECO_HOLD_INPUTS = eco/hold_repair.tcl eco/timing_report.tcl $(ECO_HOLD_FUNC_SDC) constraints/cgp_func.sdc \
	constraints/cgp_shift.sdc

.PHONY: eco-layout eco-gds
eco-layout: gds
	@$(MAKE) --no-print-directory $(ECO_ARRIVALS)
	$(call stage,eco_1_edit,$(STAGE_KEYS)/6_report $(ECO_ARRIVALS) eco/stage.tcl eco/logic.tcl eco/spare_map.tcl,\
	  mkdir -p $(CGP_ECO_BUILD) $(ECO_FLOW_RESULTS) $(ECO_FLOW_LOGS) $(ECO_FLOW_REPORTS) && \
	  rm -f $(ECO_FLOW_RESULTS)/5_eco_edit.odb && \
	  cp $(FLOW_RESULTS)/6_final.odb $(ECO_FLOW_RESULTS)/5_eco_start.odb && \
	  cp $(FLOW_RESULTS)/6_final.sdc $(ECO_FLOW_RESULTS)/5_eco_start.sdc && \
	  cp $(FLOW_RESULTS)/6_final.sdc $(ECO_FLOW_RESULTS)/6_1_fill.sdc && \
	  CGP_ECO_LOGIC=$(CURDIR)/eco/logic.tcl CGP_ECO_CHANGED=$(CURDIR)/$(ECO_FLOW_REPORTS)/eco_changed.txt \
	  CGP_ECO_ARRIVALS=$(CURDIR)/$(ECO_ARRIVALS) \
	  $(ECO_FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/eco/stage.tcl RUN_LOG_NAME_STEM=5_eco && \
	  test -s $(ECO_FLOW_RESULTS)/5_eco_edit.odb && ! grep -q "^Error" $(ECO_FLOW_LOGS)/5_eco.log && \
	  cp $(ECO_FLOW_REPORTS)/eco_summary.txt $(ECO_FLOW_REPORTS)/eco_edit_summary.txt,\
	  $(ECO_FLOW_RESULTS)/5_eco_edit.odb)
	@echo "target $(ECO_HOLD_TARGET_PS) distance $(ECO_HOLD_DISTANCE_UM) rounds $(ECO_HOLD_ROUNDS)" > $(CGP_ECO_BUILD)/hold_settings.txt
	$(call stage,eco_1_hold,$(STAGE_KEYS)/eco_1_edit $(ECO_HOLD_INPUTS) $(CGP_ECO_BUILD)/hold_settings.txt,\
	  rm -f $(ECO_FLOW_RESULTS)/6_1_fill.odb && \
	  $(call ECO_HOLD_RUN,$(ECO_FLOW_WORK),$(ECO_HOLD_TARGET_PS),$(ECO_HOLD_DISTANCE_UM)) && \
	  test -s $(ECO_FLOW_RESULTS)/6_1_fill.odb && ! grep -q "^Error" $(ECO_FLOW_LOGS)/5_eco_hold.log,\
	  $(ECO_FLOW_RESULTS)/6_1_fill.odb)
	@cat $(ECO_FLOW_REPORTS)/eco_hold_summary.txt
	$(call stage,eco_2_report,$(STAGE_KEYS)/eco_1_hold flow/final_rc.tcl,\
	  cp $(ECO_FLOW_RESULTS)/6_1_fill.sdc $(ECO_FLOW_RESULTS)/6_final.sdc && $(ECO_FLOW_MAKE) do-6_report && \
	  cp $(ECO_FLOW_RESULTS)/6_final.odb $(CGP_ECO_BUILD)/final.odb && cp $(ECO_FLOW_RESULTS)/6_final.def $(CGP_ECO_BUILD)/final.def && \
	  cp $(ECO_FLOW_RESULTS)/6_final.v $(CGP_ECO_BUILD)/final.v,\
	  $(CGP_ECO_BUILD)/final.def)
	@cat $(ECO_FLOW_REPORTS)/eco_summary.txt

eco-gds: eco-layout
	$(call stage,eco_3_gds,$(STAGE_KEYS)/eco_2_report,\
	  $(ECO_FLOW_MAKE) do-gds && cp $(ECO_FLOW_RESULTS)/6_final.gds $(CGP_ECO_BUILD)/final.gds,\
	  $(CGP_ECO_BUILD)/final.gds)

# the project's own checks on the ECO revision's layout and RTL
ECO_RTL_FILES = $(ECO_SOURCES)/rtl/cgp_pkg.sv $(filter-out %/cgp_pkg.sv,$(sort $(wildcard $(ECO_SOURCES)/rtl/*.sv)))
.PHONY: eco-scan-shift eco-xprop eco-clock-report eco-layout-report eco-check-floorplan
eco-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(CGP_ECO_BUILD)/final.v \
	  SCAN_REPORT=$(ECO_FLOW_REPORTS)/scan_chains.txt SCAN_SHIFT_DIR=$(BUILD)/scan-shift-eco

eco-xprop: eco-sources
	$(MAKE) --no-print-directory xprop XPROP_RTL="$(ECO_RTL_FILES)" XPROP_DIR=$(BUILD)/xprop-eco

eco-clock-report:
	$(MAKE) --no-print-directory clock-report CGP_BUILD=$(CGP_ECO_BUILD)

eco-layout-report:
	$(MAKE) --no-print-directory layout-report CGP_BUILD=$(CGP_ECO_BUILD)

eco-check-floorplan:
	CGP_SPARES_USED=1 $(MAKE) --no-print-directory check-floorplan-routed ROUTED_DEF=$(CGP_ECO_BUILD)/final.def \
	  ROUTED_SCAN_REPORT=$(ECO_FLOW_REPORTS)/scan_chains.txt

# setup at SS and hold at FF through the new cells, in both modes, each in a session of its own;
# ECO_TIMING_GRADE=1g takes the functional mode at 1 GHz
ECO_TIMING_GRADE ?=
ECO_TIMING_FUNC_SDC = constraints/cgp_func$(if $(ECO_TIMING_GRADE),_$(ECO_TIMING_GRADE)).sdc
ECO_TIMING_PREFIX = $(CGP_ECO_BUILD)/eco_timing$(if $(ECO_TIMING_GRADE),_$(ECO_TIMING_GRADE))
.PHONY: eco-timing-report eco-timing-report-1g
eco-timing-report:
	for corner in SS FF; do \
	  for mode in func shift; do \
	    sdc=$$([ $$mode = func ] && echo $(ECO_TIMING_FUNC_SDC) || echo constraints/cgp_shift.sdc); \
	    CGP_CORNER=$$corner CGP_MODE=$$mode CGP_SDC=$$sdc CGP_FINAL_DEF=$(CGP_ECO_BUILD)/final.def \
	      CGP_EXTRACT=$$([ $$mode = func ] && echo 1 || echo 0) CGP_ECO_SPEF=$(ECO_TIMING_PREFIX)_$$corner.spef \
	      CGP_ECO_TIMING=$(ECO_TIMING_PREFIX)_$${mode}_$$corner.txt \
	      CGP_ECO_SUMMARY=$(ECO_FLOW_REPORTS)/eco_summary.txt \
	      openroad -no_splash -threads 4 -exit eco/timing_report.tcl > $(ECO_TIMING_PREFIX)_$${mode}_$$corner.log 2>&1 \
	      || { tail -20 $(ECO_TIMING_PREFIX)_$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
	grep -h worst $(foreach corner,SS FF,$(foreach mode,func shift,$(ECO_TIMING_PREFIX)_$(mode)_$(corner).txt))

eco-timing-report-1g:
	$(MAKE) --no-print-directory eco-timing-report ECO_TIMING_GRADE=1g

# the spares that the edit took and those left free, against the base's cells and the walker
.PHONY: eco-picture
eco-picture:
	$(or $(PYTHON_EXE),python3) scripts/eco_picture.py $(CGP_ECO_BUILD)/final.def $(ECO_FLOW_REPORTS)/eco_summary.txt \
	  doc/cgp_eco_cells.png $(PICTURE_LEFS)

# The hold repair's working case: the edit stage's database with a target of +30 ps, in folders of
# its own, taken through the report and GDS steps. Every ECO path must then meet the target at FF in
# the timing report, the sign-off's frozen check and the goal on changed cells must pass, and the
# mask check must find only V1 to V6 and M2 to M7 changed against the base.
ECO_HOLD_CASE = build/eco-hold-case
ECO_HOLD_CASE_WORK = $(ECO_HOLD_CASE)/orfs
ECO_HOLD_CASE_RESULTS = $(ECO_HOLD_CASE_WORK)/results/asap7/cgp/eco
ECO_HOLD_CASE_TARGET_PS = 30
ECO_HOLD_CASE_CONFIG = tests/cases/cgp_eco_hold.toml
ECO_HOLD_CASE_LAYERS = V1 V2 V3 V4 V5 V6 M2 M3 M4 M5 M6 M7

# the edit stage's database and constraints in a work folder of a case; argument: the work folder
ECO_HOLD_CASE_START = rm -rf $(1) && mkdir -p $(1)/results/asap7/cgp/eco $(1)/logs/asap7/cgp/eco $(1)/reports/asap7/cgp/eco && \
	cp $(ECO_FLOW_RESULTS)/5_eco_edit.odb $(ECO_FLOW_RESULTS)/5_eco_start.sdc $(ECO_FLOW_RESULTS)/6_1_fill.sdc \
	  $(1)/results/asap7/cgp/eco/

.PHONY: eco-hold-repair-case eco-hold-repair-refusal-case
eco-hold-repair-case: eco-layout eco-synth
	rm -rf $(ECO_HOLD_CASE)
	$(call ECO_HOLD_CASE_START,$(ECO_HOLD_CASE_WORK))
	@start=$$(date +%s); \
	$(call ECO_HOLD_RUN,$(ECO_HOLD_CASE_WORK),$(ECO_HOLD_CASE_TARGET_PS),$(ECO_HOLD_DISTANCE_UM)) \
	  > $(ECO_HOLD_CASE)/hold.log 2>&1 && ! grep -q "^Error" $(ECO_HOLD_CASE)/hold.log \
	  || { tail -20 $(ECO_HOLD_CASE)/hold.log; echo "hold repair case: FAIL, the stage failed"; exit 1; }; \
	echo "hold repair case: stage $$(( $$(date +%s) - start )) s"
	cat $(ECO_HOLD_CASE_WORK)/reports/asap7/cgp/eco/eco_hold_summary.txt
	cp $(ECO_HOLD_CASE_RESULTS)/6_1_fill.sdc $(ECO_HOLD_CASE_RESULTS)/6_final.sdc
	$(call ECO_FLOW_MAKE_IN,$(ECO_HOLD_CASE_WORK)) do-6_report do-gds > $(ECO_HOLD_CASE)/report.log 2>&1 \
	  || { tail -20 $(ECO_HOLD_CASE)/report.log; exit 1; }
	cp $(ECO_HOLD_CASE_RESULTS)/6_final.def $(ECO_HOLD_CASE)/final.def
	cp $(ECO_HOLD_CASE_RESULTS)/6_final.gds $(ECO_HOLD_CASE)/final.gds
	$(MAKE) --no-print-directory eco-timing-report CGP_ECO_BUILD=$(ECO_HOLD_CASE) ECO_TIMING_GRADE=1g
	@awk -v target=$(ECO_HOLD_CASE_TARGET_PS) '$$4 == "worst" { seen++; if ($$5 < target) { print "hold repair case: FAIL, " $$0 " under " target " ps"; bad = 1 } } \
	  END { if (seen != 2) { print "hold repair case: FAIL, " seen + 0 " FF hold figures found, not 2"; exit 1 } exit bad }' \
	  $(ECO_HOLD_CASE)/eco_timing_1g_func_FF.txt $(ECO_HOLD_CASE)/eco_timing_1g_shift_FF.txt
	signoff run $(ECO_HOLD_CASE_CONFIG) --only frozen,goals --out $(ECO_HOLD_CASE)/signoff > $(ECO_HOLD_CASE)/signoff.log 2>&1; \
	  tail -5 $(ECO_HOLD_CASE)/signoff.log; \
	  python3 -c 'import json, sys; checks = json.load(open(sys.argv[1]))["checks"]; \
	    frozen = checks["frozen"]["status"]; goal = [item["status"] for item in checks["goals"]["items"] if item["name"] == "eco_cells_changed"]; \
	    print("hold repair case: frozen", frozen, "eco_cells_changed", goal); sys.exit(frozen != "pass" or goal != ["pass"])' \
	    $(ECO_HOLD_CASE)/signoff/report.json \
	  || { echo "hold repair case: FAIL, the frozen check or the goal eco_cells_changed did not pass"; exit 1; }
	@status=0; $(MASK_CHECK) $(CGP_BUILD)/final.gds $(ECO_HOLD_CASE)/final.gds --report $(ECO_HOLD_CASE)/mask_check.txt \
	  > $(ECO_HOLD_CASE)/mask_check.log 2>&1 || status=$$?; \
	verdict=$$(grep '^MASK CHECK' $(ECO_HOLD_CASE)/mask_check.log | tail -1); echo "$$verdict"; \
	layers=$$(sed -n 's/^MASK CHECK PASS: metal-only, metal and via layers that differ: //p' <<< "$$verdict" | tr ',' '\n' | awk '{ print $$2 }'); \
	extra=$$(for layer in $$layers; do echo " $(ECO_HOLD_CASE_LAYERS) " | grep -q " $$layer " || echo $$layer; done); \
	if [ $$status -ne 0 ] || [ -z "$$layers" ] || [ -n "$$extra" ]; then \
	  echo "hold repair case: FAIL, the mask check gave exit $$status with layers changed: $${layers:-none}"; exit 1; fi
	@echo "hold repair case: PASS"

# The repair's refusal: with no free spare within ECO_HOLD_REFUSAL_DISTANCE_UM of an endpoint under
# the target, the stage must stop with an error that names the path, and fail for no other reason.
ECO_HOLD_REFUSAL = build/eco-hold-refusal
ECO_HOLD_REFUSAL_DISTANCE_UM = 0.1

eco-hold-repair-refusal-case: eco-layout
	rm -rf $(ECO_HOLD_REFUSAL)
	$(call ECO_HOLD_CASE_START,$(ECO_HOLD_REFUSAL)/orfs)
	@if $(call ECO_HOLD_RUN,$(ECO_HOLD_REFUSAL)/orfs,$(ECO_HOLD_CASE_TARGET_PS),$(ECO_HOLD_REFUSAL_DISTANCE_UM)) \
	    > $(ECO_HOLD_REFUSAL)/hold.log 2>&1 && ! grep -q "^Error" $(ECO_HOLD_REFUSAL)/hold.log; then \
	  echo "hold refusal case: FAIL, the stage passed"; exit 1; fi; \
	line=$$(grep -m1 "^Error.* hold repair: no free buffer or inverter pair within $(ECO_HOLD_REFUSAL_DISTANCE_UM) um of [^ ]*, for the path from [^ ]* to [^ ]* with -*[0-9.]* ps of hold slack" \
	  $(ECO_HOLD_REFUSAL)/hold.log); \
	if [ -z "$$line" ]; then \
	  grep "^Error" $(ECO_HOLD_REFUSAL)/hold.log | tail -5; echo "hold refusal case: FAIL, the stage failed otherwise"; exit 1; fi; \
	echo "$$line"; \
	echo "hold refusal case: PASS, the stage refused the path"
