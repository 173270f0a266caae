# Pin order files: one port or bus range a line, in order along the edge

proc read_pin_order { path } {
  set names {}
  set stream [open $path r]
  foreach line [split [read $stream] "\n"] {
    set line [string trim [regsub {#.*} $line {}]]
    if { $line eq "" } {
      continue
    }
    if { [regexp {^(\S+)\[(\d+):(\d+)\]$} $line -> base first last] } {
      set step [expr {$last >= $first ? 1 : -1}]
      for { set bit $first } { $bit != $last + $step } { incr bit $step } {
        lappend names "$base\[$bit\]"
      }
    } else {
      lappend names $line
    }
  }
  close $stream
  return $names
}
