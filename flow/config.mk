export DESIGN_NAME = cgp
export DESIGN_NICKNAME = cgp
export PLATFORM = asap7

CGP_FLOW := $(abspath $(dir $(DESIGN_CONFIG)))
CGP_ROOT := $(abspath $(CGP_FLOW)/..)

# netlist and constraints
export VERILOG_FILES = $(CGP_ROOT)/build/cgp/synth.v
export SDC_FILE = $(CGP_ROOT)/constraints/cgp_flow.sdc

# libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(SRAM_LEFS)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)

# Floorplan: a 2:1 core, long axis west to east, at 50% utilization. Synthesis with a
# 40-frame position stack gives 6,922 um2 of cells, 7,837 um2 after the scan swap, and the
# macros take 12,640 um2, so the core is 530 rows (143.10 um) high and 5,300 sites
# (286.20 um) wide.
CORE_MARGIN_UM = 2.16
CORE_WIDTH_UM = 286.20
CORE_HEIGHT_UM = 143.10
export DIE_AREA = 0 0 $(shell echo "$(CORE_WIDTH_UM) + 2 * $(CORE_MARGIN_UM)" | bc) $(shell echo "$(CORE_HEIGHT_UM) + 2 * $(CORE_MARGIN_UM)" | bc)
export CORE_AREA = $(CORE_MARGIN_UM) $(CORE_MARGIN_UM) $(shell echo "$(CORE_WIDTH_UM) + $(CORE_MARGIN_UM)" | bc) $(shell echo "$(CORE_HEIGHT_UM) + $(CORE_MARGIN_UM)" | bc)
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export POST_FLOORPLAN_TCL = $(CGP_FLOW)/post_floorplan.tcl
export FOOTPRINT_TCL = $(CGP_FLOW)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export MACRO_PLACEMENT_TCL = $(CGP_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(CGP_FLOW)/tapcell.tcl
export PDN_TCL = $(CGP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(CGP_FLOW)/supply_check.tcl
export SKIP_REPAIR_TIE_FANOUT = 0

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(CGP_FLOW)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(CGP_FLOW)/place_report.tcl

# legalization, clock trees, repair, routing and the final report
include $(CGP_FLOW)/closing.mk
