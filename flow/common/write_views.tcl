# Timing view of a saved stage at one corner, and its abstract
#
# One corner a session: with several loaded, the fast view took the slow
# clock-to-output. The SDC is read without port drivers, which the model
# would count into every arc.

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# Routed stages carry their clock tree and extracted wires
if { [info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne "" } {
  set ::clock_tree_built 1
}
read_sdc $::env(VIEW_SDC)
source $::env(VIEW_RC)
if { [info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne "" } {
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

# The model carries the clock's source latency, which the top sets itself
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(VIEW_NAME) $::env(VIEW_LIB)
if { [info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne "" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}

# Supply pins in short pieces
# The top's drop analysis gives a block's current to the middle of each of
# its supply pin shapes. A strap written as one shape then draws the whole
# block's current at half its height, which the real straps, fed by the
# block's own grid all along their length, never do. Cutting each strap into
# pieces of VIEW_SUPPLY_PIECE um gives the current along its length. The
# metal is the same.
if { [info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne "" && [info exists ::env(VIEW_SUPPLY_PIECE)] } {
  set piece $::env(VIEW_SUPPLY_PIECE)
  set file [open $::env(VIEW_LEF)]
  set lines [split [read $file] "\n"]
  close $file
  set out {}
  set pin ""
  set cut 0
  foreach line $lines {
    if { [regexp {^\s*PIN\s+(\S+)} $line -> name] } {
      set pin $name
    } elseif { [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin } {
      set pin ""
    }
    if { $pin in {VDD VSS} && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2] } {
      set long_y [expr {$y2 - $y1 > $x2 - $x1}]
      set low [expr {$long_y ? $y1 : $x1}]
      set high [expr {$long_y ? $y2 : $x2}]
      set count [expr {max(1, int(ceil(($high - $low) / $piece - 1e-6)))}]
      for { set index 0 } { $index < $count } { incr index } {
        set from [expr {$low + $index * ($high - $low) / $count}]
        set to [expr {$low + ($index + 1) * ($high - $low) / $count}]
        if { $long_y } {
          lappend out [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent $x1 $from $x2 $to]
        } else {
          lappend out [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent $from $y1 $to $y2]
        }
      }
      incr cut
      continue
    }
    lappend out $line
  }
  if { $cut == 0 } {
    utl::error FLW 990 "No VDD or VSS shape in $::env(VIEW_LEF) to cut."
  }
  set file [open $::env(VIEW_LEF) w]
  puts -nonewline $file [join $out "\n"]
  close $file
  utl::info FLW 991 "Cut $cut supply shapes into pieces of about $piece um."
}
