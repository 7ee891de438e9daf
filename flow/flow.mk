CGP_BUILD = build/cgp
FLOW_WORK = $(CGP_BUILD)/orfs
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/cgp/base
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/cgp/base
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/cgp/base
STAGE_KEYS = $(CGP_BUILD)/keys

# the design's files: design.json's list, else rtl/ with the package first
RTL_FILES ?= $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))

export SYNTH_SDC = constraints/cgp_synth.sdc
FLOW_SDC = constraints/cgp_flow.sdc
export CGP_PLACED_DEF = $(CURDIR)/$(CGP_BUILD)/placed.def
export CGP_PLACED_NETLIST = $(CURDIR)/$(CGP_BUILD)/placed.v

# the platform's list replaces one given in config.mk, so the flow gets it here
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(FLOW_WORK) NUM_CORES=8 DONT_USE_CELLS='$(DONT_USE_CELLS)'
# Settings that every stage takes in. This file is left out, so that a target added here does
# not run the flow again; a changed stage command needs its key in build/cgp/keys removed.
FLOW_SETTINGS = flow/config.mk tools/tools.mk

# synthesis
.PHONY: synth
synth: $(CGP_BUILD)/synth.v

$(CGP_BUILD)/synth.v: $(RTL_FILES) constraints/cgp_func.sdc $(FLOW_SDC) $(SYNTH_SDC) tools/synth.tcl tools/tools.mk
	mkdir -p $(CGP_BUILD)
	$(SYNTHESIS) $(CGP_BUILD) $(RTL_FILES) > $(CGP_BUILD)/synth.log 2>&1 || (tail -20 $(CGP_BUILD)/synth.log; exit 1)
	grep -E "^(cells|registers|area|worst slack|total negative slack) " $(CGP_BUILD)/synth.log

# Each stage runs again only when the content of its inputs changed, and these take in the key of the stage before.
# arguments: stage, input files, commands, and the result if not the stage's database
define stage
	@mkdir -p $(STAGE_KEYS)
	@key=$$(cat $(2) | sha256sum | cut -c1-64); \
	if [ -f $(STAGE_KEYS)/$(1) ] && [ "$$(cat $(STAGE_KEYS)/$(1))" = "$$key" ] && [ -f $(if $(4),$(4),$(FLOW_RESULTS)/$(1).odb) ]; then \
	  echo "$(1): inputs unchanged, kept"; \
	else \
	  rm -f $(STAGE_KEYS)/$(1); \
	  echo "$(1): running"; \
	  start=$$(date +%s); \
	  ( $(3) ) > $(CGP_BUILD)/$(1).log 2>&1 || { tail -20 $(CGP_BUILD)/$(1).log; exit 1; }; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(CGP_BUILD)/stage_times.txt; \
	  echo $$key > $(STAGE_KEYS)/$(1); \
	fi
endef

# floorplan and global placement
.PHONY: place
place: $(CGP_BUILD)/synth.v
	$(call stage,1_synth,$(CGP_BUILD)/synth.v constraints/cgp_func.sdc $(FLOW_SDC) $(SYNTH_SDC) $(FLOW_SETTINGS),\
	  mkdir -p $(FLOW_RESULTS) && cp $(CGP_BUILD)/synth.v $(FLOW_RESULTS)/1_2_yosys.v && \
	  cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc && $(FLOW_MAKE) do-1_synth && \
	  cp $(FLOW_SDC) $(FLOW_RESULTS)/1_synth.sdc && ! grep -E "STA-[0-9]+\] .* not found" $(FLOW_LOGS)/1_synth.log)
	$(call stage,2_1_floorplan,$(STAGE_KEYS)/1_synth flow/post_floorplan.tcl flow/scan_swap.tcl flow/eco_nets.tcl flow/pins.tcl,\
	  $(FLOW_MAKE) do-2_1_floorplan && cp $(FLOW_SDC) $(FLOW_RESULTS)/2_1_floorplan.sdc)
	$(call stage,2_2_floorplan_macro,$(STAGE_KEYS)/2_1_floorplan flow/macros.tcl,\
	  $(FLOW_MAKE) do-2_2_floorplan_macro)
	$(call stage,2_3_floorplan_tapcell,$(STAGE_KEYS)/2_2_floorplan_macro flow/tapcell.tcl,\
	  $(FLOW_MAKE) do-2_3_floorplan_tapcell)
	$(call stage,2_4_floorplan_pdn,$(STAGE_KEYS)/2_3_floorplan_tapcell flow/pdn.tcl flow/supply_check.tcl,\
	  $(FLOW_MAKE) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc)
	$(call stage,3_1_place_gp_skip_io,$(STAGE_KEYS)/2_4_floorplan_pdn flow/scan_stitch.tcl flow/spares.tcl flow/spare_pool.tcl,\
	  $(FLOW_MAKE) do-3_1_place_gp_skip_io)
	$(call stage,3_2_place_iop,$(STAGE_KEYS)/3_1_place_gp_skip_io,\
	  $(FLOW_MAKE) do-3_2_place_iop)
	$(call stage,3_3_place_gp,$(STAGE_KEYS)/3_2_place_iop flow/place_report.tcl flow/spares.tcl flow/spare_pool.tcl,\
	  rm -f $(CGP_PLACED_DEF) && $(FLOW_MAKE) do-3_3_place_gp && test -s $(CGP_PLACED_DEF))
	@cat $(FLOW_REPORTS)/3_3_place_timing.txt

# legalization, clock trees and timing repair
.PHONY: cts
cts: place
	$(call stage,3_4_place_resized,$(STAGE_KEYS)/3_3_place_gp flow/closing.mk,\
	  $(FLOW_MAKE) do-3_4_place_resized)
	$(call stage,3_5_place_dp,$(STAGE_KEYS)/3_4_place_resized,\
	  $(FLOW_MAKE) do-3_5_place_dp do-3_place do-3_place.sdc)
	$(call stage,4_1_cts,$(STAGE_KEYS)/3_5_place_dp flow/cts_pre.tcl flow/cts_post.tcl flow/scan_restitch.tcl flow/hold_report.tcl,\
	  $(FLOW_MAKE) do-4_1_cts do-4_cts)
	@grep -E "^clock tree: (registers|SRAM group)|^scan restitch" $(FLOW_LOGS)/4_1_cts.log
	@cat $(FLOW_REPORTS)/4_1_cts_hold_before_repair.txt

# Detailed routing starts only from a global route without overflow, whose setup slack on the
# router's wires is within ROUTE_WNS_LIMIT_PS of closing.
ROUTE_WNS_LIMIT_PS = 15

.PHONY: grt
grt: cts
	$(call stage,5_1_grt,$(STAGE_KEYS)/4_1_cts flow/route_pre.tcl flow/recover_power.tcl flow/route_report.tcl,\
	  rm -f $(FLOW_REPORTS)/congestion*.rpt && $(FLOW_MAKE) do-5_1_grt)
	@cat $(FLOW_REPORTS)/5_1_grt_timing.txt

.PHONY: route
route: grt
	@awk -v limit=$(ROUTE_WNS_LIMIT_PS) '$$1 == "setup_wns_ps" && $$2 < -limit { \
	  print "global route: setup WNS " $$2 " ps is beyond the " limit " ps that detailed routing starts from"; exit 1 } \
	  $$1 == "overflow_edges" && $$2 > 0 { print "global route: " $$2 " gcell edges overflow"; exit 1 }' \
	  $(FLOW_REPORTS)/5_1_grt_timing.txt
	$(call stage,5_2_route,$(STAGE_KEYS)/5_1_grt,\
	  $(FLOW_MAKE) do-5_2_route)
	$(call stage,5_3_fillcell,$(STAGE_KEYS)/5_2_route,\
	  $(FLOW_MAKE) do-5_3_fillcell do-5_route do-5_route.sdc)
	$(call stage,6_report,$(STAGE_KEYS)/5_3_fillcell flow/final_rc.tcl,\
	  $(FLOW_MAKE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report && \
	  cp $(FLOW_RESULTS)/6_final.odb $(CGP_BUILD)/final.odb && cp $(FLOW_RESULTS)/6_final.def $(CGP_BUILD)/final.def && \
	  cp $(FLOW_RESULTS)/6_final.v $(CGP_BUILD)/final.v,\
	  $(CGP_BUILD)/final.def)

# the final layout streamed with the cells' and SRAMs' layouts
.PHONY: gds
gds: route
	$(call stage,6_gds,$(STAGE_KEYS)/6_report,\
	  $(FLOW_MAKE) do-gds && cp $(FLOW_RESULTS)/6_final.gds $(CGP_BUILD)/final.gds,\
	  $(CGP_BUILD)/final.gds)

# The targets below go through place first, whose stages are kept when their inputs are
# unchanged, so they never judge a placement older than the RTL.

# the placed netlist against the RTL
.PHONY: equivalence
equivalence: place
	$(EQUIVALENCE_CHECK)

# sign-off's constraint and tap checks on the placed design
.PHONY: early
early: place
	signoff run signoff/cgp.toml --early $(CGP_PLACED_DEF) --out build/signoff-early

# the same for the 1 GHz grade
.PHONY: early-1g
early-1g: place grade-1g-design
	signoff run signoff/cgp_1g.toml --early $(CGP_PLACED_DEF) --out build/signoff-early-1g

# the placed design and the flow's settings against the floorplan and scan plan
.PHONY: check-floorplan check-floorplan-routed
check-floorplan: place
	CGP_FLOW_SETTINGS=flow/config.mk CGP_SCAN_REPORT=$(FLOW_REPORTS)/scan_chains.txt \
	  openroad -no_splash -exit flow/check_floorplan.tcl

# the same on a routed design as it stands, with the chains as the tree's restitch left them
ROUTED_DEF ?= $(CGP_BUILD)/final.def
ROUTED_SCAN_REPORT ?= $(FLOW_REPORTS)/scan_chains.txt
check-floorplan-routed:
	CGP_FLOW_SETTINGS=flow/config.mk CGP_SCAN_REPORT=$(ROUTED_SCAN_REPORT) CGP_PLACED_DEF=$(ROUTED_DEF) \
	  openroad -no_splash -exit flow/check_floorplan.tcl

# picture of the placed design, its cells by unit
.PHONY: layout-picture
layout-picture: place
	$(or $(PYTHON_EXE),python3) scripts/unit_picture.py $(CGP_PLACED_DEF) doc/cgp_placed.png $(PICTURE_LEFS)

# The targets below judge the routed design as it stands in the build folder.

# picture of the routed design
.PHONY: routed-picture
routed-picture:
	CGP_PICTURE=doc/cgp_layout.png CGP_PICTURE_DEF=$(CGP_BUILD)/final.def QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/layout_picture.tcl

# the routed design's cells by unit, without wires, for the README
PICTURE_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram_256x64.lef)
.PHONY: unit-picture
unit-picture:
	$(or $(PYTHON_EXE),python3) scripts/unit_picture.py $(CGP_BUILD)/final.def doc/cgp_units.png $(PICTURE_LEFS)

# skew and insertion delay of each clock at SS, TT and FF, on extracted wires
CLOCK_CORNERS = SS TT FF
.PHONY: clock-report
clock-report:
	for corner in $(CLOCK_CORNERS); do \
	  CGP_CORNER=$$corner CGP_FINAL_DEF=$(CGP_BUILD)/final.def CGP_FUNC_SDC=constraints/cgp_func.sdc \
	    CGP_CLOCK_REPORT=$(CGP_BUILD)/clock_report_$$corner.txt CGP_CLOCK_SPEF=$(CGP_BUILD)/clock_report_$$corner.spef \
	    openroad -no_splash -threads 4 -exit flow/clock_report.tcl > $(CGP_BUILD)/clock_report_$$corner.log 2>&1 \
	    || { tail -20 $(CGP_BUILD)/clock_report_$$corner.log; exit 1; }; \
	done
	cat $(foreach corner,$(CLOCK_CORNERS),$(CGP_BUILD)/clock_report_$(corner).txt)

# outline, starting and final utilization, cell count and SLVT share of the routed design
.PHONY: layout-report
layout-report:
	CGP_FINAL_DEF=$(CGP_BUILD)/final.def CGP_SYNTH_NETLIST=$(CGP_BUILD)/synth.v CGP_LAYOUT_REPORT=$(CGP_BUILD)/layout_report.txt \
	  openroad -no_splash -exit flow/layout_report.tcl

# The hand-off of a revision: its routed database, GDS, abstract, netlists, pin order, register
# map, the constraints of both modes, and parasitics and a timing view of each mode at each corner.
# Each view is written in a session with only that corner's libraries, since with several loaded
# every view gets the slow clock-to-output. The corner's first session extracts the wires and the
# others read them back.
HANDOFF = build/handoff
HANDOFF_CORNERS = SS TT FF
REGISTER_MAP = doc/cgp_registers.json doc/cgp_registers.h

# each revision's functional mode at each grade, cgp at 800 MHz and cgp_1g at 1 GHz
HANDOFF_BASE_VIEWS = cgp cgp_1g cgp_shift
HANDOFF_ECO_VIEWS = cgp cgp_1g cgp_shift

# arguments: the revision's build folder, its hand-off folder, its register map and its views
define handoff_views
	@for file in final.def final.odb final.gds; do \
	  test -s $(1)/$$file || { echo "handoff: $(1)/$$file is missing"; exit 1; }; \
	done
	rm -rf $(2) $(1)/handoff
	mkdir -p $(2) $(1)/handoff
	cp $(1)/final.gds $(2)/cgp.gds
	cp $(1)/final.def $(2)/cgp.def
	cp $(1)/final.odb $(2)/cgp.odb
	cp constraints/cgp_func.sdc constraints/cgp_shift.sdc $(3) $(2)/

	@# The 1 GHz constraints are handed off with cgp_func.sdc written in where cgp_func_1g.sdc
	@# sources it, since the chip reads them without the project's files.
	$(if $(filter cgp_1g,$(4)),sed -e '/^source constraints\/cgp_func.sdc$$/{r constraints/cgp_func.sdc' -e 'd}' \
	  constraints/cgp_func_1g.sdc > $(2)/cgp_func_1g.sdc && ! grep -n "^source constraints/" $(2)/cgp_func_1g.sdc)

	@# The shift view also goes without the mode's case analysis. With scan_en held at 1, OpenSTA
	@# passes no clock through a clock gate, so the scan ports at the chains' gated flops would have
	@# no arcs, and scan_en and test_mode get arcs of their own only while they are free.
	grep -v set_driving_cell constraints/cgp_func.sdc > $(1)/handoff/cgp_views.sdc
	$(if $(filter cgp_1g,$(4)),grep -v set_driving_cell $(2)/cgp_func_1g.sdc > $(1)/handoff/cgp_1g_views.sdc)
	grep -v -e set_driving_cell -e set_case_analysis constraints/cgp_shift.sdc > $(1)/handoff/cgp_shift_views.sdc

	CGP_HANDOFF=$(2) CGP_FINAL_DEF=$(1)/final.def \
	  openroad -no_splash -threads 4 -exit flow/handoff_layout.tcl > $(1)/handoff/layout.log 2>&1 \
	  || { tail -20 $(1)/handoff/layout.log; exit 1; }
	for corner in $(HANDOFF_CORNERS); do \
	  extract=1; \
	  for view in $(4); do \
	    CGP_CORNER=$$corner CGP_VIEW=$${view}_$$corner CGP_VIEW_SDC=$(1)/handoff/$${view}_views.sdc \
	      CGP_EXTRACT=$$extract CGP_HANDOFF=$(2) CGP_FINAL_DEF=$(1)/final.def \
	      openroad -no_splash -threads 4 -exit flow/handoff_timing.tcl > $(1)/handoff/timing_$${view}_$$corner.log 2>&1 \
	      || { tail -20 $(1)/handoff/timing_$${view}_$$corner.log; exit 1; }; \
	    extract=0; \
	  done; \
	done
	ls -l $(2)
endef

.PHONY: handoff handoff-base handoff-eco eco-register-map
handoff: handoff-base handoff-eco

handoff-base: gds check-register-map
	$(call handoff_views,$(CGP_BUILD),$(HANDOFF)/base,$(REGISTER_MAP),$(HANDOFF_BASE_VIEWS))

# The ECO revision is built into a folder of its own, from the base's routed database. Its register
# map differs from the base's in the identification value, and is made and checked against its RTL.
CGP_ECO_BUILD = build/cgp_eco
ECO_REGISTER_MAP = $(CGP_ECO_BUILD)/registers/cgp_registers.json $(CGP_ECO_BUILD)/registers/cgp_registers.h
eco-register-map: eco-sources
	mkdir -p $(CGP_ECO_BUILD)/registers
	python3 scripts/register_map.py generate --revision eco --json $(word 1,$(ECO_REGISTER_MAP)) --header $(word 2,$(ECO_REGISTER_MAP))
	python3 scripts/register_map.py check --revision eco --rtl build/eco/src/rtl --json $(word 1,$(ECO_REGISTER_MAP)) --header $(word 2,$(ECO_REGISTER_MAP))

handoff-eco: eco-gds eco-register-map
	$(call handoff_views,$(CGP_ECO_BUILD),$(HANDOFF)/eco,$(ECO_REGISTER_MAP),$(HANDOFF_ECO_VIEWS))

# Setup at SS by class of endpoint, with the worst path of each class in full: the routed design
# against the constraints of one grade (CLASS_SDC), for the worst paths before and after a change.
CLASS_SDC ?= constraints/cgp_func_1g.sdc
CLASS_DEF ?= $(CGP_BUILD)/final.def
CLASS_OUT ?= $(CGP_BUILD)/class_report
.PHONY: class-report
class-report:
	mkdir -p $(CLASS_OUT)
	rm -f $(CLASS_OUT)/paths.txt $(if $(CLASS_KEEP_SPEF),,$(CLASS_OUT)/SS.spef)
	CGP_FINAL_DEF=$(CLASS_DEF) CGP_CLASS_SDC=$(CLASS_SDC) CGP_CLASS_WINDOW_PS=100 CGP_CLASS_SPEF=$(CLASS_OUT)/SS.spef \
	  CGP_CLASS_REPORT=$(CLASS_OUT)/classes.txt CGP_CLASS_PATHS=$(CLASS_OUT)/paths.txt \
	  openroad -no_splash -threads 4 -exit flow/class_report.tcl > $(CLASS_OUT)/class_report.log 2>&1 \
	  || { tail -20 $(CLASS_OUT)/class_report.log; exit 1; }
	cat $(CLASS_OUT)/classes.txt
