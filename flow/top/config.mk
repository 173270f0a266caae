# frg_top, floorplan through placement
FRG_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW := $(FRG_ROOT)/flow/top

export DESIGN_NAME     = frg_top
export DESIGN_NICKNAME = frg_top
export PLATFORM        = asap7
export PLATFORM_DIR    = $(FRG_ROOT)/build/platform/asap7

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(FRG_ROOT)/build/frg_top/synth/frg_top.v
export SDC_FILE            ?= $(FRG_ROOT)/constraints/frg_top.sdc
export ASAP7_USE_VT         = LVT SLVT
export CORNER               = WC

# The slices, by the abstract and timing views of their own layout
FRG_SLICE_VIEWS ?= $(FRG_ROOT)/build/frg_slice/views
export ADDITIONAL_LEFS = $(FRG_SLICE_VIEWS)/frg_slice.lef
export ADDITIONAL_LIBS = $(FRG_SLICE_VIEWS)/frg_slice_slow.lib
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(FRG_SLICE_VIEWS)/frg_slice_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(FRG_SLICE_VIEWS)/frg_slice_fast.lib

# Floorplan, derived in README.rst
export DIE_AREA  = 0 0 891.756 388.800
export CORE_AREA = 1.080 2.160 890.676 387.720
export TOP_CHANNEL = 6.0
export TOP_SOUTH_STRIP = 12.96
export TOP_BAND    = 79.920
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/slice_place.tcl
export MACRO_ROWS_HALO_X   = 0.540
export MACRO_ROWS_HALO_Y   = 1.080
export POST_FLOORPLAN_TCL  = $(TOP_FLOW)/scan_swap.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/pins.tcl
export TOP_PIN_DIR         = $(TOP_FLOW)/pins
export PDN_TCL             = $(TOP_FLOW)/pdn.tcl

# Routing layers: M8 and M9 carry only the supply mesh
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# Placement
# The L2 ports get their buffers in the south strip from place_guides.tcl.
# The flow's own port buffering passes over ports that meet only slice pins.
export DONT_BUFFER_PORTS      = 1
export PRE_GLOBAL_PLACE_TCL   = $(TOP_FLOW)/place_guides.tcl
export POST_GLOBAL_PLACE_TCL  = $(TOP_FLOW)/post_global_place.tcl
export TOP_FLOW_DIR           = $(TOP_FLOW)
export FRG_ROOT_DIR           = $(FRG_ROOT)
export PRE_DETAIL_PLACE_TCL   = $(TOP_FLOW)/place_channels.tcl
export POST_DETAIL_PLACE_TCL  = $(TOP_FLOW)/place_repair.tcl
export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS    = 1

# Scan: chains 0 to 7 through the slices and then the band, chain 8 on pclk
export SCAN_DOMAINS          = clk 0 8 pclk 8 1
export SCAN_LOCKUP_CELL      = DLLx1_ASAP7_75t_L
# The last slice (u_slice7) sits at the east end, and its chains end on
# lockup latches: the band's segments start there and run west.
export SCAN_FROM_END         = clk high
export SCAN_REPORT           = $(REPORTS_DIR)/scan_chains.txt
export FRG_FREE_TEST_PINS    = 1

# Wire values: M8 and M9 for the mesh, clock nets as M5
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/set_rc.tcl

# Clock tree: the slices' pins are balanced by the insertion delay in their
# timing views; repair runs after the SDC is read again against the tree
export FRG_SDC                = $(FRG_ROOT)/constraints/frg_top.sdc
export POST_CTS_TCL           = $(FRG_ROOT)/flow/common/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# A slice's registers clock about 285 ps after its pin at SS (its view's
# tree paths run from 253 to 316 ps); its L2 inputs want 20 ps in hand
export FRG_BLOCK_CLOCK_LEAD   = 265
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 5

# The slices' layout joins the top's GDS
export ADDITIONAL_GDS = $(FRG_ROOT)/build/frg_slice/results/asap7/frg_slice/base/6_final.gds

