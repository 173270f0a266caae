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
export DIE_AREA  = 0 0 829.224 354.240
export CORE_AREA = 1.080 2.160 828.144 353.160
export TOP_CHANNEL = 6.0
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
# The L2 ports run straight from the south pins into the slices, so a port
# buffer there would have to sit in the band, 260 um away.
export DONT_BUFFER_PORTS      = 1
export PRE_GLOBAL_PLACE_TCL   = $(TOP_FLOW)/place_guides.tcl
export POST_GLOBAL_PLACE_TCL  = $(TOP_FLOW)/place_guides_release.tcl
export PRE_DETAIL_PLACE_TCL   = $(TOP_FLOW)/place_channels.tcl
export POST_DETAIL_PLACE_TCL  = $(TOP_FLOW)/place_repair.tcl
export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS    = 1
