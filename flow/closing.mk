# Clock trees: a BUFx12 tree bounded to 40 ps of skew. The SRAMs are clocked by a group of
# their own, built after the register tree, that arrives CGP_SRAM_CLOCK_OFFSET_PS ahead of the
# registers' mean.
export PRE_CTS_TCL = $(CGP_FLOW)/cts_pre.tcl
export CTS_ARGS = -buf_list BUFx12_ASAP7_75t_L -max_skew 40

# At the first tree, with the SRAMs level with the registers, paths out of the SRAMs had 157 ps
# of setup slack at SS and paths into them 246 ps, and hold into the tag SRAMs missed by 5 ps at
# FF. Clocking the SRAMs 45 ps early evens the two setup slacks and clears that hold.
export CGP_SRAM_CLOCK_OFFSET_PS = 45

# Each SRAM's clock gate is moved beside its clock pin, just outside the macro's halo.
export CGP_MACRO_HALO_UM = $(MACRO_ROWS_HALO_X)

# Timing repair after the tree runs in the hook, with the constraints read again so that the
# port budgets follow the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export CGP_FLOW_DIR = $(CGP_FLOW)

# With the chains in the first stitch's column order, 1,963 scan inputs missed hold at FF before
# repair, fed from neighbours on other clock-gate branches. The chains are stitched again along the
# tree's leaves before repair.
export CGP_SCAN_RESTITCH ?= 1
export POST_CTS_TCL = $(CGP_FLOW)/cts_post.tcl
export CGP_SDC = $(CGP_ROOT)/constraints/cgp_flow.sdc
export SETUP_SLACK_MARGIN = 5

# Most hold endpoints at FF meet by a few ps. Margins of 10 and 3 ps took 9,495 and 7,805
# hold buffers, where 2,100 endpoints missed.
export HOLD_SLACK_MARGIN = 0

# routing
export PRE_GLOBAL_ROUTE_TCL = $(CGP_FLOW)/route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(CGP_FLOW)/route_report.tcl

# The platform gives M8 and M9 no resistance, which stops the drop analysis of the final report.
export PRE_FINAL_REPORT_TCL = $(CGP_FLOW)/final_rc.tcl
