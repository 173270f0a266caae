# frg_slice partition, floorplan through placement
FRG_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SLICE_FLOW := $(FRG_ROOT)/flow/slice

export DESIGN_NAME     = frg_slice
export DESIGN_NICKNAME = frg_slice
export PLATFORM        = asap7
export PLATFORM_DIR    = $(FRG_ROOT)/build/platform/asap7

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(FRG_ROOT)/build/frg_slice/synth/frg_slice.v
export SDC_FILE            ?= $(FRG_ROOT)/constraints/frg_slice.sdc
export ASAP7_USE_VT         = LVT SLVT
export CORNER               = WC

# Libraries, SRAM views in both corners
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan, sized for 54% at placement with the pair choice (runs/slice_place_3.rst)
export DIE_AREA  = 0 0 105.732 291.600
export CORE_AREA = 1.080 1.080 104.652 290.520
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW)/macro_place.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export POST_FLOORPLAN_TCL  = $(FRG_ROOT)/flow/common/scan_swap.tcl
export IO_CONSTRAINTS      = $(SLICE_FLOW)/pins.tcl
export SLICE_PIN_DIR       = $(SLICE_FLOW)/pins
export PDN_TCL             = $(SLICE_FLOW)/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

# Placement
export PLACE_DENSITY_LB_ADDON = 0.10
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS    = 1

# Scan chains, stitched by location after global placement
export POST_GLOBAL_PLACE_TCL = $(FRG_ROOT)/flow/common/scan_stitch.tcl
export SCAN_DOMAINS          = clk 0 8
export SCAN_LOCKUP_CELL      = DLLx1_ASAP7_75t_L
export SCAN_OUT_LOCKUP       = 1
export SCAN_REPORT           = $(REPORTS_DIR)/scan_chains.txt
# The flow leaves scan_en and test_mode free, so that shift paths get hold repair
export FRG_FREE_TEST_PINS    = 1

# Wire values: clock nets as M5
export LAYER_PARASITICS_FILE = $(FRG_ROOT)/flow/common/set_rc.tcl

# Clock tree: memories taken off before and hung on the register tree after;
# repair runs after the SDC is read again against the built tree
export FRG_SDC                = $(FRG_ROOT)/constraints/frg_slice.sdc
export PRE_CTS_TCL            = $(FRG_ROOT)/flow/common/cts_pre.tcl
export POST_CTS_TCL           = $(FRG_ROOT)/flow/common/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
# Hold inside the slice reads a few ps worse in flat timing of the top
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 5

