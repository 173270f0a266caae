# Flat timing of the top with every slice copy, one corner a session

proc require { path what } {
  if { $path eq "" || ![file isfile $path] } {
    puts "flat_timing: FAIL $what is missing ($path)"
    exit 1
  }
}

# Progress with the session's memory, since a flat run of every copy is large
proc progress { step } {
  set memory ""
  if { ![catch {open /proc/self/status r} stream] } {
    regexp {VmRSS:\s+(\d+)} [read $stream] -> memory
    close $stream
    set memory [format ", %.1f GB" [expr {$memory / 1048576.0}]]
  }
  puts "flat_timing: $step at [clock format [clock seconds] -format %H:%M:%S]$memory"
}

proc stamp { path } {
  return [clock format [file mtime $path] -format "%Y-%m-%d %H:%M" -gmt 1]
}

set top $::env(FLAT_TOP)
set block $::env(FLAT_BLOCK)
set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORT)

# Inputs
foreach lib $::env(FLAT_LIBS) {
  require $lib "Liberty file"
}
require $::env(FLAT_TOP_NETLIST) "$top netlist"
require $::env(FLAT_BLOCK_NETLIST) "$block netlist"
require $::env(FLAT_SDC) "SDC"
set spef_files [dict create $top $::env(FLAT_TOP_SPEF) $block $::env(FLAT_BLOCK_SPEF)]
set spef_kinds [dict create $top $::env(FLAT_TOP_PARASITICS) $block $::env(FLAT_BLOCK_PARASITICS)]
dict for { level kind } $spef_kinds {
  if { $kind ni {extracted estimate none} } {
    puts "flat_timing: FAIL parasitics of $level must be extracted, estimate or none, not '$kind'"
    exit 1
  }
  if { $kind ne "none" } {
    require [dict get $spef_files $level] "SPEF of $level"
  }
}

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_BLOCK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $top
progress linked

# Every copy of the block gets the block's own parasitics
set copies [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $block"] { get_full_name $cell }]]
if { [llength $copies] == 0 } {
  puts "flat_timing: FAIL $top holds no copy of $block"
  exit 1
}

# FLAT_REDUCE=1 reduces every net to a pi model with Elmore delays as it is read
set reduce [expr {[info exists ::env(FLAT_REDUCE)] && $::env(FLAT_REDUCE) ? "-reduce" : ""}]
if { [dict get $spef_kinds $top] ne "none" } {
  read_spef {*}$reduce [dict get $spef_files $top]
}
if { [dict get $spef_kinds $block] ne "none" } {
  foreach copy $copies {
    read_spef {*}$reduce -path $copy [dict get $spef_files $block]
  }
}
progress "read the parasitics"

# The helper that the SDC sources takes the port reference from the built tree
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

# Port budgets count from the top's own registers, as they do where the
# blocks are read by their timing views. Flat, the helper would take the
# mean over every block register too, 20 ps or so later at SS. The SDC
# takes the reference from ::frg_port_reference where it is set.
set top_clock_pins {}
set arrival_sum 0.0
set clock_pins {}
if { [llength [get_clocks -quiet clk]] > 0 } {
  set clock_pins [all_registers -clock_pins -clock clk]
}
foreach pin $clock_pins {
  set name [get_full_name $pin]
  if { [string first / [string range $name 0 [expr {[string last / $name] - 1}]]] >= 0 } {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  lappend top_clock_pins [list $pin $arrival]
  set arrival_sum [expr {$arrival_sum + $arrival}]
}
if { [llength $top_clock_pins] == 0 } {
  set port_reference_note "Port reference: the SDC's own (no clock clk with registers of $top)."
} else {
  set top_mean [expr {$arrival_sum / [llength $top_clock_pins]}]
  set nearest ""
  foreach entry $top_clock_pins {
    lassign $entry pin arrival
    if { $nearest eq "" || abs($arrival - $top_mean) < abs([lindex $nearest 1] - $top_mean) } {
      set nearest $entry
    }
  }
  set ::frg_port_reference [list -clock clk -reference_pin [lindex $nearest 0]]
  read_sdc $::env(FLAT_SDC)
  set port_reference_note "Port reference: [get_full_name [lindex $nearest 0]] at [format %.1f [lindex $nearest 1]] ps, nearest the mean of the top's [llength $top_clock_pins] register clock pins ([format %.1f $top_mean] ps)."
}

# The SDC takes the setup of the blocks' scan inputs out in func on the
# timing views' pins; flat, the same paths pass the copies' pins
if { [info exists ::env(FLAT_SCAN_INPUTS)] && $::env(FLAT_SCAN_INPUTS) ne "" && $::env(FRG_MODE) eq "func" } {
  foreach copy $copies {
    foreach name $::env(FLAT_SCAN_INPUTS) {
      set found [get_pins -quiet $copy/$name]
      if { [llength $found] > 0 } {
        set_false_path -setup -through $found
      }
    }
  }
}
progress "read the SDC"

# Paths are sorted by where they start and end: a top port, the top's own
# cells (the band) or a copy of the block
proc level_of { pin } {
  set name [get_full_name $pin]
  foreach copy $::copies {
    if { [string match "$copy/*" $name] } {
      return $copy
    }
  }
  if { [string first / $name] < 0 } {
    return port
  }
  return band
}

proc path_class { path } {
  set from [level_of [get_property $path startpoint]]
  set to [level_of [get_property $path endpoint]]
  set from_slice [expr {$from ni {port band}}]
  set to_slice [expr {$to ni {port band}}]
  if { $from_slice && $to_slice } {
    return [expr {$from eq $to ? "inside a slice" : "slice to slice"}]
  } elseif { $to_slice } {
    return "$from to slice"
  } elseif { $from_slice } {
    return "slice to $to"
  }
  return "$from to $to"
}

set band_registers {}
set slice_registers {}
foreach cell [all_registers -cells] {
  if { [string first / [get_full_name $cell]] < 0 } {
    lappend band_registers $cell
  } else {
    lappend slice_registers $cell
  }
}

set classes {"band to band" "port to band" "band to port" "port to port" "inside a slice"
  "port to slice" "band to slice" "slice to band" "slice to port" "slice to slice"}
set crossing {"port to slice" "band to slice" "slice to band" "slice to port" "slice to slice"}

# Path reports show the block pins that a path crosses, where the timer has the setting
if { [info commands sta::set_report_path_format] ne "" } {
  sta::set_report_path_format full_clock_expanded
  sta::set_report_path_fields 0 1 0 1 1 1 0 0
  sta::set_report_path_digits 1
  sta::set_report_path_no_split 0
}

proc path_text { path } {
  with_output_to_variable text [list sta::report_path_end $path]
  return $text
}

# Every failing endpoint by class, with its worst path
proc failing_by_class { delay } {
  set table [dict create]
  set count 0
  set paths [find_timing_paths -path_delay $delay -slack_max 0 \
    -group_path_count $::env(FLAT_FAILING) -endpoint_path_count 1]
  foreach path $paths {
    set slack [get_property $path slack]
    if { $slack >= 0 } {
      continue
    }
    incr count
    set class [path_class $path]
    if { ![dict exists $table $class] } {
      dict set table $class [list 0 0.0 $path]
    }
    lassign [dict get $table $class] listed total worst
    if { $slack < [get_property $worst slack] } {
      set worst $path
    }
    dict set table $class [list [expr {$listed + 1}] [expr {$total + $slack}] $worst]
  }
  return [list [llength $paths] $count $table]
}

# Worst path of each class among the worst endpoints overall, and of each
# crossing class on its own: a class of many paths, such as the L2 inputs,
# would otherwise crowd the others out of one list
proc worst_by_class { delay } {
  set slice_inputs [get_pins -of_objects [get_cells $::copies] -filter "direction == input"]
  set slice_outputs [get_pins -of_objects [get_cells $::copies] -filter "direction == output"]
  set scopes [list {} \
    [list -from [all_inputs] -through $slice_inputs] \
    [list -from $::band_registers -through $slice_inputs] \
    [list -through $slice_outputs -to $::band_registers] \
    [list -through $slice_outputs -to [all_outputs]] \
    [list -through $slice_outputs -through $slice_inputs] \
    [list -from $::slice_registers -to $::slice_registers]]
  set worst [dict create]
  foreach scope $scopes {
    set paths [find_timing_paths -path_delay $delay {*}$scope \
      -group_path_count $::env(FLAT_PATHS) -endpoint_path_count 1]
    foreach path $paths {
      set class [path_class $path]
      if { ![dict exists $worst $class] || [get_property $path slack] < [get_property [dict get $worst $class] slack] } {
        dict set worst $class $path
      }
    }
  }
  return $worst
}

set out [open $report.txt w]
puts $out "Flat timing of $top, corner $corner, [llength $copies] copies of $block: [join $copies {, }]"
puts $out ""
puts $out [format "%-15s %-10s %-62s %s" level parasitics file written]
puts $out [format "%-15s %-10s %-62s %s" $top netlist $::env(FLAT_TOP_NETLIST) [stamp $::env(FLAT_TOP_NETLIST)]]
puts $out [format "%-15s %-10s %-62s %s" $block netlist $::env(FLAT_BLOCK_NETLIST) [stamp $::env(FLAT_BLOCK_NETLIST)]]
dict for { level kind } $spef_kinds {
  if { $kind eq "none" } {
    puts $out [format "%-15s %-10s %-62s" $level none "no SPEF: wires count as ideal"]
  } else {
    set path [dict get $spef_files $level]
    puts $out [format "%-15s %-10s %-62s %s" $level $kind $path [stamp $path]]
  }
}
if { [info exists ::env(FLAT_SOURCES)] && [file isfile $::env(FLAT_SOURCES)] } {
  set stream [open $::env(FLAT_SOURCES) r]
  puts $out "Copied at the start from:"
  foreach line [split [string trim [read $stream]] "\n"] {
    puts $out "  [lrange $line 5 end]"
  }
  close $stream
}
puts $out $port_reference_note
if { $reduce ne "" } {
  puts $out "Parasitics were reduced to pi models with Elmore delays as they were read."
}
if { "none" in [dict values $spef_kinds] || "estimate" in [dict values $spef_kinds] } {
  puts $out "NOTE: parasitics are estimated or missing for part of the design, so these are no sign-off figures."
}
puts $out ""

# Summary
set failures 0
puts $out [format "%-6s %10s %14s %10s" check "WNS (ps)" "TNS (ps)" violations]
foreach { check delay } {setup max hold min} {
  set wns [worst_slack -$delay]
  set tns [total_negative_slack -$delay]
  set count [sta::endpoint_violation_count $delay]
  puts $out [format "%-6s %10.1f %14.1f %10d" $check $wns $tns $count]
  if { $wns < 0 } {
    incr failures
  }
}
puts $out ""
progress "timed"

# Failing endpoints and worst paths by class
foreach { check delay } {setup max hold min} {
  lassign [failing_by_class $delay] listed failing_count failing
  set worst [worst_by_class $delay]
  puts $out "$check by class: $failing_count failing endpoints, and the worst path of each class"
  puts $out [format "%-15s %8s %12s %10s  %s" class failing "TNS (ps)" "worst (ps)" "startpoint -> endpoint"]
  dict for { class entry } $failing {
    set path [lindex $entry 2]
    if { ![dict exists $worst $class] || [get_property $path slack] < [get_property [dict get $worst $class] slack] } {
      dict set worst $class $path
    }
  }
  foreach class $::classes {
    set count 0
    set total 0.0
    if { [dict exists $failing $class] } {
      lassign [dict get $failing $class] count total
    }
    if { [dict exists $worst $class] } {
      set path [dict get $worst $class]
      puts $out [format "%-15s %8d %12s %10.1f  %s -> %s" $class $count \
        [expr {$count > 0 ? [format %.1f $total] : "-"}] [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    } else {
      puts $out [format "%-15s %8d %12s %10s  %s" $class 0 - - "no path in the lists"]
    }
  }
  if { $listed >= $::env(FLAT_FAILING) } {
    puts $out "NOTE: the failing endpoints were counted up to $::env(FLAT_FAILING), so the classes hold fewer than all."
  }
  puts $out ""
  foreach class $::crossing {
    if { [dict exists $worst $class] } {
      puts $out "Worst $check path, $class"
      puts $out [path_text [dict get $worst $class]]
    }
  }
}

progress "sorted the paths"

# Scan inputs of the block in func. The top's SDC takes the setup of the
# block's scan inputs out in func, since the block's timing view carries
# them unconditioned. That holds only if nothing on a scan input reaches a
# register in func: every endpoint behind a copy's scan inputs must be the
# scan input (SI) of a flop whose scan enable (SE) the SDC's case analysis
# holds at 0. FLAT_SCAN_INPUTS names the block's scan input pins; empty
# skips the check and says so.
set scan_failures 0
if { [info exists ::env(FLAT_SCAN_INPUTS)] && $::env(FLAT_SCAN_INPUTS) ne "" } {
  set scan_pins {}
  foreach copy $copies {
    foreach name $::env(FLAT_SCAN_INPUTS) {
      set found [get_pins -quiet $copy/$name]
      if { [llength $found] == 0 } {
        puts $out "scan inputs: FAIL $copy has no pin $name"
        incr scan_failures
      }
      lappend scan_pins {*}$found
    }
  }
  # The search follows every arc, held ones included (-trace_arcs all), since
  # case analysis would already have cut the graph at the held scan muxes.
  set checked 0
  set held_ends 0
  foreach pin $scan_pins {
    foreach load [get_fanout -from $pin -endpoints_only -trace_arcs all] {
      set load_name [get_full_name $load]
      if { $load_name eq [get_full_name $pin] } {
        continue
      }
      if { [string first / $load_name] < 0 } {
        puts $out "scan inputs: FAIL [get_full_name $pin] reaches the port $load_name"
        incr scan_failures
        continue
      }
      incr checked
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      set pin_name [get_property $load lib_pin_name]
      set se [get_pins -quiet [get_full_name $cell]/SE]
      if { $pin_name ne "SI" || [llength $se] == 0 } {
        puts $out "scan inputs: FAIL [get_full_name $pin] reaches $load_name ($master), not a scan flop's SI"
        incr scan_failures
        continue
      }
      set value [sta::pin_sim_logic_value $se]
      if { $value ne "0" } {
        puts $out "scan inputs: FAIL [get_full_name $pin] reaches $load_name, whose SE is '$value', not held at 0"
        incr scan_failures
        continue
      }
      incr held_ends
    }
  }
  if { $checked == 0 } {
    puts $out "scan inputs: FAIL no load found behind the [llength $scan_pins] scan input pins"
    incr scan_failures
  }
  puts $out "scan inputs: [llength $scan_pins] pins of the copies reach $checked loads; $held_ends are scan flops' SI with SE held at 0 by case analysis"
  puts $out ""
} else {
  puts $out "scan inputs: not checked (FLAT_SCAN_INPUTS is empty)"
  puts $out ""
}

# Annotation, so that a missing SPEF shows
with_output_to_variable annotation { report_parasitic_annotation }
puts $out $annotation
close $out

set stream [open $report.txt r]
puts [read $stream]
close $stream
if { $failures > 0 } {
  puts "flat_timing: FAIL negative slack at $corner"
  exit 1
}
if { $scan_failures > 0 } {
  puts "flat_timing: FAIL a scan input of $block reaches a register in this mode"
  exit 1
}
puts "flat_timing: PASS at $corner"
