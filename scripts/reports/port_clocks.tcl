# Clock arrival at the registers behind a level's ports, against all of its registers

proc require { path what } {
  if { $path eq "" || ![file isfile $path] } {
    puts "port_clocks: FAIL $what is missing ($path)"
    exit 1
  }
}

set design $::env(SKEW_DESIGN)
set corner $::env(SKEW_CORNER)
set kind $::env(SKEW_PARASITICS)
foreach lib $::env(SKEW_LIBS) {
  require $lib "Liberty file"
}
foreach netlist $::env(SKEW_NETLISTS) {
  require $netlist "netlist"
}
require $::env(SKEW_SDC) "SDC"
if { $kind ni {extracted estimate none} } {
  puts "port_clocks: FAIL parasitics must be extracted, estimate or none, not '$kind'"
  exit 1
}
if { $kind ne "none" } {
  require $::env(SKEW_SPEF) "SPEF"
}

foreach lib $::env(SKEW_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(SKEW_NETLISTS) {
  read_verilog $netlist
}
link_design $design
if { $kind ne "none" } {
  read_spef $::env(SKEW_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SKEW_SDC)
foreach clock [all_clocks] {
  if { ![get_property $clock is_virtual] } {
    set_propagated_clock $clock
  }
}

# Functional ports only: clocks, resets and test pins reach every register
set skipped {}
foreach pattern $::env(SKEW_SKIP_PORTS) {
  foreach port [get_ports -quiet $pattern] {
    lappend skipped [get_full_name $port]
  }
}
set inputs {}
foreach port [all_inputs -no_clocks] {
  if { [get_full_name $port] ni $skipped } {
    lappend inputs $port
  }
}
set outputs {}
foreach port [all_outputs] {
  if { [get_full_name $port] ni $skipped } {
    lappend outputs $port
  }
}

# Registers that capture an input or launch an output with no register
# between, found by walking the netlist through combinational cells
set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}

proc walk { ports direction } {
  set found [dict create]
  set seen [dict create]
  set nets {}
  foreach port $ports {
    lappend nets {*}[get_nets -quiet [get_full_name $port]]
  }
  while { [llength $nets] > 0 } {
    set next {}
    foreach net $nets {
      # An output pin left open has no net
      if { $net eq "NULL" } {
        continue
      }
      if { [dict exists $seen [get_full_name $net]] } {
        continue
      }
      dict set seen [get_full_name $net] 1
      set side [expr {$direction eq "forward" ? "input" : "output"}]
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == $side"] {
        set inst [get_cells -of_objects $pin]
        set name [get_full_name $inst]
        if { [dict exists $::registers $name] } {
          dict set found $name 1
          continue
        }
        set onward [expr {$direction eq "forward" ? "output" : "input"}]
        foreach other [get_pins -quiet -of_objects $inst -filter "direction == $onward"] {
          lappend next {*}[get_nets -quiet -of_objects $other]
        }
      }
    }
    set nets $next
  }
  return $found
}

set capturing [walk $inputs forward]
set launching [walk $outputs backward]

# Count, min, max, mean and spread of {arrival register} pairs, with the earliest and latest register
proc stats { pairs } {
  if { [llength $pairs] == 0 } {
    return [list 0 - - - - - -]
  }
  set sorted [lsort -real -index 0 $pairs]
  set values [lmap pair $pairs { lindex $pair 0 }]
  lassign [lindex $sorted 0] low earliest
  lassign [lindex $sorted end] high latest
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] $low $high $mean [expr {$high - $low}] $earliest $latest]
}

proc row { label numbers } {
  lassign $numbers count low high mean spread
  if { $count == 0 } {
    return [format "%-30s %9d %9s %9s %9s %9s" $label 0 - - - -]
  }
  return [format "%-30s %9d %9.1f %9.1f %9.1f %9.1f" $label $count $low $high $mean $spread]
}

set out [open $::env(SKEW_REPORT) w]
puts $out "Clock arrival at the registers of $design, corner $corner"
foreach netlist $::env(SKEW_NETLISTS) {
  puts $out "netlist $netlist (written [clock format [file mtime $netlist] -format {%Y-%m-%d %H:%M} -gmt 1])"
}
if { $kind eq "none" } {
  puts $out "parasitics: none, wires count as ideal. NOTE: no sign-off figures."
} else {
  puts $out "parasitics: $kind, $::env(SKEW_SPEF)"
}
puts $out "Arrival is the latency of the register's clock pin from the clock's source, midway between early and late, in ps."
puts $out "Ports left out: clocks and [join $::env(SKEW_SKIP_PORTS) {, }]"
puts $out "Macros and blocks left out: [join $::env(SKEW_SKIP_CELLS) {, }]"
puts $out ""

set failures {}
foreach clock [all_clocks] {
  if { [get_property $clock is_virtual] } {
    continue
  }
  set name [get_full_name $clock]
  set all {}
  set in_group {}
  set out_group {}
  foreach pin [all_registers -clock $name -clock_pins -edge_triggered] {
    set inst [get_cells -of_objects $pin]
    if { [get_property $inst ref_name] in $::env(SKEW_SKIP_CELLS) } {
      continue
    }
    set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    set inst_name [get_full_name $inst]
    lappend all [list $arrival $inst_name]
    if { [dict exists $capturing $inst_name] } {
      lappend in_group [list $arrival $inst_name]
    }
    if { [dict exists $launching $inst_name] } {
      lappend out_group [list $arrival $inst_name]
    }
  }
  set all_stats [stats $all]
  puts $out "clock $name"
  puts $out [format "%-30s %9s %9s %9s %9s %9s" group registers min max mean spread]
  puts $out [row "all registers" $all_stats]
  puts $out [row "capture an input directly" [stats $in_group]]
  puts $out [row "launch an output directly" [stats $out_group]]
  foreach { label group } [list inputs $in_group outputs $out_group] {
    if { [llength $group] > 0 } {
      set group_stats [stats $group]
      puts $out [format "mean at the %s' registers less the mean of all: %+.1f ps" $label \
        [expr {[lindex $group_stats 3] - [lindex $all_stats 3]}]]
      puts $out "  earliest [lindex $group_stats 5], latest [lindex $group_stats 6]"
    }
  }
  puts $out ""
  if { [llength $all] > 0 && [lindex $all_stats 2] <= 0 } {
    lappend failures "clock $name has no tree: every register sees it at the source"
  }
}
close $out

set stream [open $::env(SKEW_REPORT) r]
puts [read $stream]
close $stream
if { [dict size $capturing] == 0 && [dict size $launching] == 0 } {
  lappend failures "no register behind a functional port"
}
if { [llength $failures] > 0 } {
  foreach failure $failures {
    puts "port_clocks: FAIL $failure"
  }
  exit 1
}
puts "port_clocks: PASS"
