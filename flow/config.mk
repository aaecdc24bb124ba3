# Layout settings for worsted_omb

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_DIR ?= $(PROJECT_DIR)/build/worsted_omb

export DESIGN_NAME = worsted_omb
export DESIGN_NICKNAME = worsted_omb
export PLATFORM = asap7
export PLATFORM_DIR = $(PROJECT_DIR)/build/platform/asap7
export FLOW_DIR = $(PROJECT_DIR)/flow
export WORK_HOME = $(BUILD_DIR)/orfs

# netlist and constraints from synthesis
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/synth.v
export SDC_FILE = $(BUILD_DIR)/layout.sdc
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)

# libraries: LVT first, which gives the taps, fillers and clock cells
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# The SRAMs have a typical view only, which stands in at both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/platform/layer_rc.tcl

# floorplan: outline, macro places, pin regions and top straps from the floorplan generator
export FLOORPLAN_SETTINGS = $(BUILD_DIR)/floorplan_settings.tcl
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# placement: chains stitched after the first global placement, then the scan enable tree
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS_FILE = $(BUILD_DIR)/scan_chains.txt
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/port_registers.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_DENSITY = 0.68
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/report_placed.tcl

# clock tree: trunk and trees in the pre-tree hook, SRAM clock pins and repair after it
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The tree step unsets SDC_FILE, so the post-tree hook reads the constraints again under this name.
export FLOW_SDC_FILE = $(SDC_FILE)

# routing layers: signals on M2 to M7 with M1 for pin access, M8 and M9 for supply
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# global route: repair at both corners, then the report that decides on detailed routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/report_grt.tcl

# final report on extracted wires
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/report_final.tcl

export SKIP_REPORT_METRICS = 1
