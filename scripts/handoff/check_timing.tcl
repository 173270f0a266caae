# A timing view against the routed layout it came from, at one corner
#
# CHECK_SIDE=layout times the routed database with its extracted wires, as
# the view was written, and writes each port's requirement to CHECK_TABLE.
# CHECK_SIDE=model times the view alone, inside a wrapper that only
# instantiates it, and compares with that table.

proc ps { seconds } {
  return [expr {$seconds * 1e12}]
}

# Requirement of a port's worst path, relative to the clock edge at the
# block's clock pin: setup or hold at an input, clock to output at an
# output. Clock uncertainty is left out on both sides.
proc requirement { end direction side } {
  set arrival [ps [$end data_arrival_time]]
  if { $direction eq "output" } {
    return $arrival
  }
  set start [ps [[lindex [$end points] 0] arrival]]
  set margin [ps [$end margin]]
  set latency [ps [$end target_clk_delay]]
  if { $side eq "max" } {
    return [expr {$arrival - $start + $margin - $latency}]
  }
  return [expr {$latency + $margin - ($arrival - $start)}]
}

proc worst_end { port direction side } {
  if { $direction eq "input" } {
    set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  }
  foreach end $ends {
    if { ![$end is_unconstrained] && ![$end is_path_delay] } {
      return $end
    }
  }
  return ""
}

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
set tolerance $::env(CHECK_TOLERANCE)

if { $::env(CHECK_SIDE) eq "layout" } {
  read_db $::env(CHECK_DB)
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
  source $::env(CHECK_RC)
  set_propagated_clock [all_clocks]
  read_spef $::env(CHECK_SPEF)
  set_clock_latency -source 0 [all_clocks]

  set table [open $::env(CHECK_TABLE) w]
  foreach clock [all_clocks] {
    puts $table "clock\t[get_name $clock]\t[ps [$clock period]]"
  }
  set clock_ports [lmap clock [all_clocks] { get_name [lindex [$clock sources] 0] }]
  foreach direction {input output} {
    foreach port [get_ports -filter "direction == $direction"] {
      if { [get_name $port] in $clock_ports } {
        continue
      }
      foreach side {max min} {
        set end [worst_end $port $direction $side]
        if { $end eq "" } {
          continue
        }
        set clock [expr {$direction eq "input" ? [$end target_clk] : [$end source_clk]}]
        puts $table [format "%s\t%s\t%s\t%s\t%.2f" $direction [get_name $port] $side \
          [get_name $clock] [requirement $end $direction $side]]
      }
    }
  }
  close $table
  exit 0
}

# The view inside its wrapper. The clocks are propagated, as where the view
# is used: with ideal clocks the view's clock tree paths come in as a
# negative network delay.
read_verilog $::env(CHECK_WRAPPER)
link_design $::env(CHECK_TOP)
set rows {}
set file [open $::env(CHECK_TABLE)]
foreach line [split [string trim [read $file]] "\n"] {
  set fields [split $line "\t"]
  if { [lindex $fields 0] eq "clock" } {
    create_clock -name [lindex $fields 1] -period [lindex $fields 2] [get_ports [lindex $fields 1]]
  } else {
    lappend rows $fields
  }
}
close $file
set_load $::env(CHECK_LOAD) [all_outputs]
set_propagated_clock [all_clocks]

# The view's arcs carry no derate. The SDC's derates are applied to them,
# as the level above applies its own to the block like to any cell.
set_timing_derate -early $::env(CHECK_EARLY_DERATE) -cell_delay
set_timing_derate -late $::env(CHECK_LATE_DERATE) -cell_delay

foreach row $rows {
  lassign $row direction name side clock
  if { $direction eq "input" } {
    set_input_delay 0 -clock $clock -add_delay [get_ports $name]
  } else {
    set_output_delay 0 -clock $clock -add_delay [get_ports $name]
  }
}

set differences [open $::env(CHECK_TABLE).diff w]
set compared 0
set failed 0
set worst 0.0
foreach row $rows {
  lassign $row direction name side clock layout
  set end [worst_end [get_ports $name] $direction $side]
  if { $end eq "" } {
    puts [format "FAIL %s %s %s: no %s arc in the view" $direction $name $side $side]
    incr failed
    continue
  }
  set model [requirement $end $direction $side]
  set error [expr {$model - $layout}]
  puts $differences [format "%s\t%s\t%s\t%.2f\t%.2f\t%.2f" $direction $name $side $layout $model $error]
  if { abs($error) > abs($worst) } {
    set worst $error
  }
  incr compared
  if { abs($error) > $tolerance } {
    puts [format "FAIL %s %s %s: view %.1f ps, layout %.1f ps" $direction $name $side $model $layout]
    incr failed
  }
}
close $differences
puts [format "%s: %d port arcs compared, worst difference %.1f ps, %d beyond %s ps" \
  [file tail $::env(CHECK_LIBS)] $compared $worst $failed $tolerance]
if { $failed > 0 } {
  exit 1
}
