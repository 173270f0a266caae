# Channels between the top's slices, measured by the top's floorplan report on a DEF

foreach path [concat $::env(CHANNEL_LEFS) [list $::env(CHANNEL_DEF)]] {
  if { ![file isfile $path] } {
    puts "channels: FAIL $path is missing"
    exit 1
  }
}
foreach lef $::env(CHANNEL_LEFS) {
  read_lef $lef
}
read_def $::env(CHANNEL_DEF)

# The floorplan report opens a database of the router's, which openroad
# can't read, so its read_db gets the DEF that is already loaded.
rename read_db read_db_file
proc read_db { args } {}
set ::env(FLOORPLAN_DB) $::env(CHANNEL_DEF)
set ::env(FLOORPLAN_REPORT) $::env(CHANNEL_REPORT).floorplan
source $::env(CHANNEL_FLOORPLAN_SCRIPT)

set figures [dict create]
set stream [open $::env(FLOORPLAN_REPORT) r]
foreach line [split [read $stream] "\n"] {
  if { [regexp {^(\S+) (.*)$} $line -> key value] && $key ne "macro" } {
    dict set figures $key $value
  }
}
close $stream

set limit $::env(CHANNEL_MAX)
set channels [dict get $figures channels_um]
set out [open $::env(CHANNEL_REPORT) w]
puts $out "Channels of [[ord::get_db_block] getName] from $::env(CHANNEL_DEF)"
puts $out "written [clock format [file mtime $::env(CHANNEL_DEF)] -format {%Y-%m-%d %H:%M} -gmt 1]"
puts $out ""
puts $out [format "%-8s %-12s %-12s %10s" channel west east "width (um)"]
set macros {}
set stream [open $::env(FLOORPLAN_REPORT) r]
foreach line [split [read $stream] "\n"] {
  if { [regexp {^macro (\S+)} $line -> name] } {
    lappend macros $name
  }
}
close $stream
set wide 0
for { set index 0 } { $index < [llength $channels] } { incr index } {
  set width [lindex $channels $index]
  puts $out [format "%-8d %-12s %-12s %10.3f" $index [lindex $macros $index] [lindex $macros $index+1] $width]
  if { $width > $limit } {
    incr wide
  }
}
puts $out ""
puts $out [format "%-28s %s" "widest channel (um)" [tcl::mathfunc::max {*}[concat $channels 0]]]
puts $out [format "%-28s %s" "limit (um)" $limit]
foreach key {die_um aspect band_um} {
  if { [dict exists $figures $key] } {
    puts $out [format "%-28s %s" $key [dict get $figures $key]]
  }
}
close $out

set stream [open $::env(CHANNEL_REPORT) r]
puts [read $stream]
close $stream
if { [llength $channels] == 0 } {
  puts "channels: FAIL no two blocks side by side in $::env(CHANNEL_DEF)"
  exit 1
}
if { $wide > 0 } {
  puts "channels: FAIL channels wider than $limit um: $wide"
  exit 1
}
puts "channels: PASS"
