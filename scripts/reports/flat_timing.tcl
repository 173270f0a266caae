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

# Every flat copy of the block gets the block's own parasitics. Copies left
# as the block's timing view (FLAT_VIEW) still count as slices below.
set copies [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $block"] { get_full_name $cell }]]
if { [llength $copies] == 0 } {
  puts "flat_timing: FAIL $top holds no copy of $block"
  exit 1
}
set views {}
if { [info exists ::env(FLAT_VIEW)] && $::env(FLAT_VIEW) ne "" } {
  set views [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $::env(FLAT_VIEW)"] { get_full_name $cell }]]
}
set slices [concat $copies $views]

# With FLAT_REDUCE=1 every net is reduced to a pi model with Elmore delays
# as it is read, which keeps nine copies of the parasitics within memory.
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
progress "read the SDC"

# Paths are sorted by where they start and end
proc level_of { pin } {
  set name [get_full_name $pin]
  foreach copy $::slices {
    if { [string match "$copy/*" $name] } {
      return $copy
    }
  }
  return top
}

proc path_class { path } {
  set from [level_of [get_property $path startpoint]]
  set to [level_of [get_property $path endpoint]]
  if { $from eq "top" && $to eq "top" } {
    return "top"
  } elseif { $from eq "top" } {
    return [expr {$to in $::views ? "top to view" : "top to slice"}]
  } elseif { $to eq "top" } {
    return [expr {$from in $::views ? "view to top" : "slice to top"}]
  } elseif { $from eq $to } {
    return "inside a slice"
  }
  return "slice to slice"
}

set classes {"top" "inside a slice" "top to slice" "slice to top" "slice to slice" "top to view" "view to top"}

# Path reports show the block pins that a path crosses
sta::set_report_path_format full_clock_expanded
sta::set_report_path_fields 0 1 0 1 1 1 0 0
sta::set_report_path_digits 1
sta::set_report_path_no_split 0

# Worst path of each class among the worst endpoints and among the paths
# that enter or leave a flat copy
proc worst_by_class { delay } {
  set worst [dict create]
  set scopes [list {} \
    [list -through [get_pins -of_objects [get_cells $::copies] -filter "direction == input"]] \
    [list -through [get_pins -of_objects [get_cells $::copies] -filter "direction == output"]]]
  foreach scope $scopes {
    set paths [find_timing_paths -path_delay $delay {*}$scope \
      -group_path_count $::env(FLAT_PATHS) -endpoint_path_count 1]
    foreach path $paths {
      set class [path_class $path]
      set slack [get_property $path slack]
      if { ![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0] } {
        with_output_to_variable text [list sta::report_path_end $path]
        dict set worst $class [list $slack [get_full_name [get_property $path startpoint]] \
          [get_full_name [get_property $path endpoint]] $text]
      }
    }
  }
  return $worst
}

set out [open $report.txt w]
puts $out "Flat timing of $top, corner $corner, [llength $copies] copies of $block"
if { [llength $views] > 0 } {
  puts $out "Linked flat: [join $copies {, }]. As the timing view $::env(FLAT_VIEW): [join $views {, }]."
  puts $out "NOTE: paths into the view copies end at their Liberty arcs."
}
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

# Worst path by class
foreach { check delay } {setup max hold min} {
  set worst [worst_by_class $delay]
  puts $out "Worst $check path by class, among the $::env(FLAT_PATHS) worst endpoints overall and into and out of the flat copies"
  puts $out [format "%-15s %10s  %s" class "slack (ps)" "startpoint -> endpoint"]
  foreach class $::classes {
    if { [dict exists $worst $class] } {
      lassign [dict get $worst $class] slack from to
      puts $out [format "%-15s %10.1f  %s -> %s" $class $slack $from $to]
    } else {
      if { $class in {"top to view" "view to top"} && [llength $::views] == 0 } {
        continue
      }
      puts $out [format "%-15s %10s  %s" $class - "no path in the lists"]
    }
  }
  puts $out ""
  foreach class {"top to slice" "slice to top" "slice to slice" "top to view" "view to top"} {
    if { [dict exists $worst $class] } {
      puts $out "Worst $check path, $class"
      puts $out [lindex [dict get $worst $class] 3]
    }
  }
}

progress "sorted the paths"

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
puts "flat_timing: PASS at $corner"
