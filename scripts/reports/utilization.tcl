# Partition utilization of a placed or routed DEF against the specification's target

foreach path [concat $::env(UTIL_LEFS) [list $::env(UTIL_DEF)]] {
  if { ![file isfile $path] } {
    puts "utilization: FAIL $path is missing"
    exit 1
  }
}
foreach lef $::env(UTIL_LEFS) {
  read_lef $lef
}
read_def $::env(UTIL_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin]) / $dbu / $dbu}]
if { $core_area <= 0 } {
  puts "utilization: FAIL $::env(UTIL_DEF) has no core (no rows)"
  exit 1
}

# Instances by kind. Fill and decap are CORE SPACER in the kit's LEF.
set kinds {macros logic taps spacers}
foreach kind $kinds {
  set count($kind) 0
  set area($kind) 0.0
}
set macro_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if { [$master isBlock] } {
    set kind macros
    lappend macro_masters [$master getName]
  } elseif { $type eq "CORE_WELLTAP" } {
    set kind taps
  } elseif { $type eq "CORE_SPACER" } {
    set kind spacers
  } else {
    set kind logic
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set free_area [expr {$core_area - $area(macros)}]
set utilization [expr {100 * $area(logic) / $free_area}]
set gross [expr {100 * ($area(logic) + $area(taps) + $area(macros)) / $core_area}]
set target $::env(UTIL_TARGET)
set tolerance $::env(UTIL_TOLERANCE)

set out [open $::env(UTIL_REPORT) w]
puts $out "Utilization of [$block getName] from $::env(UTIL_DEF)"
puts $out "written [clock format [file mtime $::env(UTIL_DEF)] -format {%Y-%m-%d %H:%M} -gmt 1]"
puts $out ""
puts $out [format "%-36s %8s %12s" item count "area (um2)"]
puts $out [format "%-36s %8s %12.1f" "core" "" $core_area]
set names [lsort -unique $macro_masters]
set label [expr {[llength $names] ? "macros ([join $names {, }])" : "macros"}]
puts $out [format "%-36s %8d %12.1f" $label $count(macros) $area(macros)]
puts $out [format "%-36s %8s %12.1f" "core less macros" "" $free_area]
puts $out [format "%-36s %8d %12.1f" "logic cells (counted)" $count(logic) $area(logic)]
puts $out [format "%-36s %8d %12.1f" "tap cells (not counted)" $count(taps) $area(taps)]
puts $out [format "%-36s %8d %12.1f" "fill and decap (not counted)" $count(spacers) $area(spacers)]
puts $out ""
puts $out [format "%-52s %6.1f%%" "utilization: logic cells over core less macros" $utilization]
puts $out [format "%-52s %6.1f%%" "for comparison: logic, taps and macros over core" $gross]
puts $out [format "%-52s %6.1f%% within %s points" "target" $target $tolerance]
close $out

set stream [open $::env(UTIL_REPORT) r]
puts [read $stream]
close $stream
if { abs($utilization - $target) > $tolerance } {
  puts [format "utilization: FAIL %.1f%% is more than %s points from %s%%" $utilization $tolerance $target]
  exit 1
}
puts [format "utilization: PASS %.1f%%" $utilization]
