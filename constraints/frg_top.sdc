# frg_top, modes func and shift (FRG_MODE), times in ps and loads in fF

set mode func
if {[info exists ::env(FRG_MODE)]} {
    set mode $::env(FRG_MODE)
}
if {$mode ni {func shift}} {
    error "frg_top.sdc: unknown mode $mode"
}

# Clocks
if {$mode eq "func"} {
    set core_period 943
} else {
    set core_period 10000
}
set apb_period 10000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test pins
# FRG_FREE_TEST_PINS=1 leaves scan_en free in func, so that layout also
# repairs the shift paths. test_mode stays tied there, as in every mode.
if {$mode eq "shift"} {
    # Shift loads every chain through its scan muxes and opens the clock gates.
    set_case_analysis 1 [get_ports scan_en]
    # Test mode holds the memory enables off.
    set_case_analysis 1 [get_ports test_mode]
} else {
    # Functional use ties test mode off.
    set_case_analysis 0 [get_ports test_mode]
    if {![info exists ::env(FRG_FREE_TEST_PINS)] || !$::env(FRG_FREE_TEST_PINS)} {
        # Functional use ties scan off.
        set_case_analysis 0 [get_ports scan_en]
    } else {
        # Layout only: scan_en is static in every mode, set long before any
        # shift clock runs, so its timing into the pclk registers is none.
        set_false_path -from [get_ports scan_en] -to [get_clocks pclk]
        # Nor does its setup at the func period matter: it settles before
        # the shift clock starts, and shift times it at 10 ns. Its hold
        # stays timed, which is what the shift paths need.
        set_false_path -setup -from [get_ports scan_en]
    }
}

# Port environment
# FRG_NO_PORT_DRIVERS=1 leaves out the drivers for the timing views, which would count them into every arc.
if {![info exists ::env(FRG_NO_PORT_DRIVERS)] || !$::env(FRG_NO_PORT_DRIVERS)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
# Flat timing with the slices' netlists names the reference itself
# (::frg_port_reference), from the top's own registers as here
if {[info exists ::frg_port_reference]} {
    set core_reference $::frg_port_reference
} else {
    set core_reference [at_mean_arrival clk]
}
set apb_reference [at_mean_arrival pclk]

proc frg_port_budget {direction reference outside ports} {
    set_${direction}_delay {*}$reference -max $outside $ports
    set_${direction}_delay {*}$reference -min 0 $ports
}

set core_default [expr {0.45 * $core_period}]
set apb_default [expr {0.45 * $apb_period}]
if {$mode eq "func"} {
    set l2_outside 375
    set link_outside 425
    set xq_outside 470
    set apb_outside 4500
} else {
    set l2_outside $core_default
    set link_outside $core_default
    set xq_outside $core_default
    set apb_outside $apb_default
}

# L2 request and response, south edge
frg_port_budget input $core_reference $l2_outside [get_ports {l2_req_valid* l2_req_header* l2_req_data* l2_req_mask* l2_rsp_ready*}]
frg_port_budget output $core_reference $l2_outside [get_ports {l2_req_ready* l2_rsp_valid* l2_rsp_header* l2_rsp_data* l2_up}]

# Links, north edge
frg_port_budget input $core_reference $link_outside [get_ports {link_tx_credit* link_rx_valid* link_rx_flit*}]
frg_port_budget output $core_reference $link_outside [get_ports {link_tx_valid* link_tx_flit* link_rx_credit* link_up}]

# Pass-through bus, west to east
frg_port_budget input $core_reference $xq_outside [get_ports {xq_in_valid xq_in_data*}]
frg_port_budget output $core_reference $xq_outside [get_ports {xq_out_valid xq_out_data*}]

# APB, west edge
frg_port_budget input $apb_reference $apb_outside [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
frg_port_budget output $apb_reference $apb_outside [get_ports {apb_prdata* apb_pready apb_pslverr}]

# Scan, west edge (chain 8 in pclk, the others in clk)
frg_port_budget input $core_reference $core_default [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
frg_port_budget output $core_reference $core_default [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
frg_port_budget input $apb_reference $apb_default [get_ports {scan_in[8]}]
frg_port_budget output $apb_reference $apb_default [get_ports {scan_out[8]}]

# Asynchronous resets
# rst_n and presetn assert the reset synchronizers directly. Their edges come at any time, so
# each keeps a bound of one period of its own clock and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $apb_period -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# The core reset tree (release_n into band_reset_n and the eight slice edge
# registers) leaves from registers in u_reset_control, so it is timed as
# ordinary clk paths with no exception, and all nine registers take the
# reset at the same edge. Its worst path is listed as reset_tree in the
# top's path report.

# APB handshake between pclk and clk
# The request, the APB reset, the acknowledge and the core up flag cross into the first stage
# (metastable) of two-flop synchronizers. Each such path is bounded by one core period, so a
# level reaches the synchronizer within a cycle of the far side, and hold has no meaning
# between the two clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_pins *.metastable*/D]
set_false_path -hold -from [get_clocks pclk] -to [get_pins *.metastable*/D]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_pins *.metastable*/D]
set_false_path -hold -from [get_clocks clk] -to [get_pins *.metastable*/D]

# Address, direction and write data are held while the request is high and are read only after
# the synchronized request rises, two core cycles later at least. The read data is held while
# the acknowledge is high and the bridge loads it only after the synchronized acknowledge. One
# core period bounds both.
set_max_delay $core_period -ignore_clock_latency -from [get_pins {*u_bridge.request_address*/CLK *u_bridge.request_write*/CLK *u_bridge.request_data*/CLK}] -to [get_clocks clk]
set_false_path -hold -from [get_pins {*u_bridge.request_address*/CLK *u_bridge.request_write*/CLK *u_bridge.request_data*/CLK}] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_pins *u_register_file.read_data*/CLK] -to [get_clocks pclk]
set_false_path -hold -from [get_pins *u_register_file.read_data*/CLK] -to [get_clocks pclk]

# Scan outputs carry the last bit of each chain, which the tester reads only
# in shift. In func they follow functional registers that nothing outside
# samples, so they are left untimed there.
# A slice's scan input starts the slice's chains behind the lockup latch at
# the end of the chain before it. In func the slice holds scan_en at 0 on
# every scan flop, so nothing on scan_in reaches a register there; the
# slice's timing view still carries the arc, unconditioned, as a half-cycle
# path from the latch. Shift times these paths at its own period. The flat
# timing report shows, with the slices' netlists, that in func no path
# through a slice's scan input reaches a register (doc/flow.rst).
if {$mode eq "func"} {
    set_false_path -to [get_ports scan_out*]
    # Scan inputs of the slices: setup only, held by scan_en in func (above)
    set_false_path -setup -to [get_pins {u_slice*/scan_in*}]
}
