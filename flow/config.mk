# Bauchite-BPP flow settings

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)

# design
export DESIGN_NAME     = bpp
export DESIGN_NICKNAME = bpp
export PLATFORM        = asap7

# synthesized netlist and the flow's constraints
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/bpp.v
export SDC_FILE            = $(PROJECT_DIR)/constraints/bpp_flow.sdc

# The flow unsets SDC_FILE after synthesis, so hooks that read the
# constraints again after the clock tree find them under this name.
export FLOW_SDC_FILE = $(PROJECT_DIR)/constraints/bpp_flow.sdc

# libraries: LVT first, then SLVT and RVT, at the slow and fast corners
export ASAP7_USE_VT   = LVT SLVT RVT
export CORNER         = WC
export CORNERS        = slow fast
# The register file's view leaves a 0.1 um strip of M4 free along its pin
# edge, between the ends of its M4 supply stripes. The router ran signal
# wires there and left 2,384 spacing faults, so the flow reads a copy of
# the view with that strip obstructed too, as the fakeram's view has it.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(WORK_HOME)/views/fakeregfile_128x64.lef
export MACRO_LIBS      = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# floorplan, written by flow/floorplan.py
export FLOORPLAN_DEF      = $(WORK_HOME)/floorplan/bpp_floorplan.def
export MACRO_ROWS_HALO_X  = 1
export MACRO_ROWS_HALO_Y  = 1

# power grid
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl

# cells kept out of the floorplan's repair too
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/dont_use.tcl

# scan: swap the flops before the first placement, stitch after it
export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(PROJECT_DIR)/flow/scan_replace.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export SCAN_CHAINS_CORE = 16

# placement
export PLACE_DENSITY_LB_ADDON = 0.10
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN      = 1

# Hold repair after the tree and after global routing keeps 5 ps in hand
# (the kit's Liberty is in ps). At 10 ps it buffered some 9,000 register
# pairs of the delay lines and chains that sign-off passes unbuffered. The
# routed layout is repaired again on extracted wires (flow/eco_hold.tcl).
export HOLD_SLACK_MARGIN = 5

# global routing: the kit's delay cells join the hold repair
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/hold_cells.tcl

# clock tree: divider gates and the matching stage at the trunk end, macros
# hung on their input registers' leaves, constraints read again for repair
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/clock_plan.tcl
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/clock_leaves.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# final layout: the fakeram views have no GDS of their own
export GDS_ALLOW_EMPTY = fake.*

# final report: resistance of the power-only layers
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_report_pre.tcl
