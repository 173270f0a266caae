# After global placement: guides off, scan chains, L2 port buffers freed

source $::env(TOP_FLOW_DIR)/place_guides_release.tcl
source $::env(FRG_ROOT_DIR)/flow/common/scan_stitch.tcl
source $::env(TOP_FLOW_DIR)/place_port_buffers.tcl
