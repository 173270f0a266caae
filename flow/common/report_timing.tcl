# Setup and hold of a saved stage at one corner, from placement parasitics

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

proc ps { seconds } {
  return [format %.1f [expr {$seconds * 1e12}]]
}

set summary [open $report.summary w]
puts $summary "setup_wns_ps [ps [sta::worst_slack_cmd max]]"
puts $summary "setup_tns_ps [ps [sta::total_negative_slack_cmd max]]"
puts $summary "setup_violations [sta::endpoint_violation_count max]"
puts $summary "hold_wns_ps [ps [sta::worst_slack_cmd min]]"
puts $summary "hold_tns_ps [ps [sta::total_negative_slack_cmd min]]"
puts $summary "hold_violations [sta::endpoint_violation_count min]"
close $summary

# Ends within 50 ps of failing, grouped by the unit or port at each end
proc unit_of { name } {
  regsub {\[.*} [lindex [split $name .] 0] {} top
  if { $top eq "u_completion" && [regexp {^u_completion\.(g_lane|u_queue)} $name -> inner] } {
    return "u_completion.$inner"
  }
  return $top
}

set groups [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max 50] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set key "[unit_of $start] -> [unit_of $end]"
  set slack [get_property $path slack]
  if { ![dict exists $groups $key] || $slack < [lindex [dict get $groups $key] 1] } {
    set count [expr {[dict exists $groups $key] ? [lindex [dict get $groups $key] 0] : 0}]
    dict set groups $key [list $count $slack $start $end]
  }
  dict set groups $key [lreplace [dict get $groups $key] 0 0 [expr {[lindex [dict get $groups $key] 0] + 1}]]
}
set stream [open $report.groups w]
puts $stream "ends worst_ps group worst_start worst_end"
foreach key [lsort -command {apply {{a b} {
    upvar groups groups
    expr {[lindex [dict get $groups $a] 1] < [lindex [dict get $groups $b] 1] ? -1 : 1}
  }}} [dict keys $groups]] {
  lassign [dict get $groups $key] count slack start end
  puts $stream [format "%5d %8.1f  %s  %s  %s" $count $slack $key $start $end]
}
close $stream
