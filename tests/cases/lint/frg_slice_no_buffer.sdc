# The slice's SDC without the setting of the top's L2 port buffer, which the L2 budget still adds

set mode func
if {[info exists ::env(FRG_MODE)]} {
    set mode $::env(FRG_MODE)
}
if {$mode ni {func shift}} {
    error "frg_slice.sdc: unknown mode $mode"
}

# Clock
if {$mode eq "func"} {
    set period 943
} else {
    set period 10000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memory has a typical view only, so it carries 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# Test pins
# FRG_FREE_TEST_PINS=1 leaves them free in func, so that layout also repairs the shift paths.
if {$mode eq "shift"} {
    # Shift loads every chain through its scan muxes and opens the clock gates.
    set_case_analysis 1 [get_ports scan_en]
    # Test mode holds the memory enables off.
    set_case_analysis 1 [get_ports test_mode]
} elseif {![info exists ::env(FRG_FREE_TEST_PINS)] || !$::env(FRG_FREE_TEST_PINS)} {
    # Functional use ties scan off.
    set_case_analysis 0 [get_ports scan_en]
    # Functional use ties test mode off.
    set_case_analysis 0 [get_ports test_mode]
}

# Port environment
# FRG_NO_PORT_DRIVERS=1 leaves out the drivers for the timing views, which would count them into every arc.
if {![info exists ::env(FRG_NO_PORT_DRIVERS)] || !$::env(FRG_NO_PORT_DRIVERS)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set reference [at_mean_arrival clk]

# Inputs are held 30 ps before the mean arrival. In the top the slice's
# registers clock up to about 30 ps after the top's at the fast corner, so
# the slice keeps that delay itself, next to its pins.
set ::frg_input_hold_reserve 30


proc frg_port_budget {direction reference outside ports {hold_reserve {}}} {
    if {$hold_reserve eq ""} {
        set hold_reserve $::frg_input_hold_reserve
    }
    set_${direction}_delay {*}$reference -max $outside $ports
    if {$direction eq "input"} {
        set_input_delay {*}$reference -min [expr {-$hold_reserve}] $ports
    } else {
        set_output_delay {*}$reference -min 0 $ports
    }
}

if {$mode eq "func"} {
    set l2_outside [expr {375 + $::frg_l2_top_buffer}]
    set band_in_outside [expr {0.70 * $period}]
    set band_out_outside [expr {0.65 * $period}]
    set default_outside [expr {0.45 * $period}]
} else {
    set l2_outside [expr {0.45 * $period}]
    set band_in_outside [expr {0.45 * $period}]
    set band_out_outside [expr {0.45 * $period}]
    set default_outside [expr {0.45 * $period}]
}

# L2 request and response, south edge
frg_port_budget input $reference $l2_outside [get_ports {l2_req_valid l2_req_header* l2_req_data* l2_req_mask* l2_rsp_ready}]
frg_port_budget output $reference $l2_outside [get_ports {l2_req_ready l2_rsp_valid l2_rsp_header* l2_rsp_data*}]

# Band, north edge
# The receive flits reach every slice over the band's broadcast wires,
# which leave the top 77 ps or more of hold at the slice pins at FF with
# the 30 ps reserve (top_signoff_2). They keep no reserve in the slice,
# since its hold buffers there cost the same paths their setup margin.
frg_port_budget input $reference $band_in_outside [get_ports {rx_valid* rx_flit*}] 0
frg_port_budget output $reference $band_out_outside [get_ports {tx_valid tx_flit* tx_links* tx_last rx_credit* stat_*}]
frg_port_budget input $reference $default_outside [get_ports {tx_credit link_enable* rst_n}]

# Scan
frg_port_budget input $reference $default_outside [get_ports {scan_en test_mode scan_in*}]
frg_port_budget output $reference $default_outside [get_ports scan_out*]

# Scan outputs carry the last bit of each chain, which the tester reads only
# in shift. In func they follow functional registers that nothing outside
# samples, so they are left untimed there.
if {$mode eq "func"} {
    set_false_path -to [get_ports scan_out*]
}
