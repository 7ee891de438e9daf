# The ECO revision's layout: the edit as a stage on the routed base database, then the flow's
# final report and GDS. Each step runs again only when its inputs' content changed.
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
	$(call stage,eco_1_edit,$(STAGE_KEYS)/6_report eco/stage.tcl eco/logic.tcl eco/spare_map.tcl,\
	  mkdir -p $(CGP_ECO_BUILD) $(ECO_FLOW_RESULTS) $(ECO_FLOW_LOGS) $(ECO_FLOW_REPORTS) && \
	  rm -f $(ECO_FLOW_RESULTS)/5_eco_edit.odb && \
	  cp $(FLOW_RESULTS)/6_final.odb $(ECO_FLOW_RESULTS)/5_eco_start.odb && \
	  cp $(FLOW_RESULTS)/6_final.sdc $(ECO_FLOW_RESULTS)/5_eco_start.sdc && \
	  cp $(FLOW_RESULTS)/6_final.sdc $(ECO_FLOW_RESULTS)/6_1_fill.sdc && \
	  CGP_ECO_LOGIC=$(CURDIR)/eco/logic.tcl CGP_ECO_CHANGED=$(CURDIR)/$(ECO_FLOW_REPORTS)/eco_changed.txt \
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

