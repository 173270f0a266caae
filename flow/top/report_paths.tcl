# Setup and hold of a saved top stage at one corner, and the worst path of
# each kind of connection across the band, from placement parasitics

foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(TIMING_DB)
read_sdc $::env(TIMING_SDC)
source $::env(TIMING_RC)
estimate_parasitics -placement

set report $::env(TIMING_REPORT)
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $report.setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report.hold.rpt
check_setup -verbose -unconstrained_endpoints > $report.unconstrained.rpt

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc ps { value } {
  return [format %.1f [expr {$value * 1e12}]]
}

# Location of a timing pin, in um
proc pin_xy { pin } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set name [get_full_name $pin]
  set slash [string last / $name]
  if { $slash < 0 } {
    set box [[$block findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Kinds of path: name, then the -from, -through and -to patterns
set kinds {
  link_rx_broadcast  {u_link_rx.*/CLK}                   {}                      {u_slice*/rx_valid* u_slice*/rx_flit*}
  slice_tx_to_stage  {}                                  {u_slice*/tx_*}         {u_link_tx.u_stage*}
  descriptor         {u_link_tx.u_stage*.descriptor_*/CLK} {}                    {u_link_tx.received_*}
  allocator          {u_link_tx.gen_queue*/CLK u_link_tx.u_allocator*/CLK} {}     {u_link_tx.gen_queue* u_link_tx.u_allocator*}
  grant_to_stage     {u_link_tx.u_allocator*/CLK u_link_tx.gen_queue*/CLK} {}     {u_link_tx.u_stage*.granted*}
  stage_to_link_mux  {u_link_tx.u_stage*.launch_*/CLK}   {}                      {u_link_tx.link_tx_*}
  lane_credit        {}                                  {u_slice*/rx_credit*}   {u_link_rx.*}
  slice_status       {}                                  {u_slice*/stat_*}       {}
  slice_reset_enable {u_edge*/CLK}                       {}                      {u_slice*/rst_n u_slice*/link_enable*}
  reset_tree         {u_reset_control.*/CLK}             {}                      {u_edge*.* u_reset_control.band_reset_n*}
  link_rx_port       {link_rx_* link_tx_credit*}         {}                      {}
  link_tx_port       {}                                  {}                      {link_tx_* link_rx_credit* link_up}
  xq_in_to_stage1    {xq_in_*}                           {}                      {u_xq_pipe.u_stage1.*}
  xq_stage1_to_2     {u_xq_pipe.u_stage1.*/CLK}          {}                      {u_xq_pipe.u_stage2.*}
  xq_stage2_to_out   {u_xq_pipe.u_stage2.*/CLK}          {}                      {xq_out_*}
  l2_up              {}                                  {}                      {l2_up}
  scan_out           {}                                  {}                      {scan_out*}
}

proc objects { patterns } {
  set found {}
  foreach pattern $patterns {
    if { [string first / $pattern] >= 0 } {
      set found [concat $found [get_pins -quiet $pattern]]
    } elseif { [llength [get_ports -quiet $pattern]] > 0 } {
      set found [concat $found [get_ports -quiet $pattern]]
    } else {
      set found [concat $found [get_cells -quiet $pattern]]
    }
  }
  return $found
}

file delete -force $report.kinds.rpt
set table [open $report.paths.txt w]
puts $table [format "%-19s %8s %5s %5s %7s %7s  %s" kind slack_ps cells bufs wire_um span_um "start -> end"]
set summary [open $report.summary w]

foreach { kind from through to } $kinds {
  set arguments {}
  foreach { option patterns } [list -from $from -through $through -to $to] {
    if { $patterns ne "" } {
      set found [objects $patterns]
      if { [llength $found] == 0 } {
        utl::error FLW 971 "$kind: $option $patterns finds nothing."
      }
      lappend arguments $option $found
    }
  }
  set ends [find_timing_paths -path_delay max -group_path_count 1 {*}$arguments]
  if { [llength $ends] == 0 } {
    puts $table [format "%-19s %8s" $kind "no path"]
    continue
  }
  set path_end [lindex $ends 0]
  set points [get_property $path_end points]

  # Cells, buffers and Manhattan wire along the path
  set cells 0
  set buffers 0
  set wire 0.0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set xy [pin_xy $pin]
    if { $previous ne "" && [get_property $pin direction] eq "input" } {
      set wire [expr {$wire + abs([lindex $xy 0] - [lindex $previous 0]) + abs([lindex $xy 1] - [lindex $previous 1])}]
    }
    if { [get_property $pin direction] eq "output" && [string first / [get_full_name $pin]] >= 0 } {
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      if { ![string match DFF* $cell] && ![string match SDF* $cell] && $cell ne "frg_slice" } {
        incr cells
        if { [regexp {^(BUF|INV|HB)} $cell] } {
          incr buffers
        }
      }
    }
    set previous $xy
  }
  set start_xy [pin_xy [get_property [lindex $points 0] pin]]
  set end_xy [pin_xy [get_property [lindex $points end] pin]]
  set span [expr {abs([lindex $end_xy 0] - [lindex $start_xy 0]) + abs([lindex $end_xy 1] - [lindex $start_xy 1])}]
  set slack [get_property $path_end slack]

  puts $table [format "%-19s %8.1f %5d %5d %7.1f %7.1f  %s -> %s" $kind $slack $cells $buffers $wire $span \
    [get_full_name [get_property [lindex $points 0] pin]] [get_full_name [get_property [lindex $points end] pin]]]
  puts $summary "path_${kind}_ps [format %.1f $slack]"
  report_checks -path_delay max {*}$arguments -fields {fanout cap slew} -digits 1 >> $report.kinds.rpt
}
close $table

puts $summary "setup_wns_ps [ps [sta::worst_slack_cmd max]]"
puts $summary "setup_tns_ps [ps [sta::total_negative_slack_cmd max]]"
puts $summary "setup_violations [sta::endpoint_violation_count max]"
puts $summary "hold_wns_ps [ps [sta::worst_slack_cmd min]]"
puts $summary "hold_tns_ps [ps [sta::total_negative_slack_cmd min]]"
puts $summary "hold_violations [sta::endpoint_violation_count min]"
close $summary
