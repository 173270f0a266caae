# Timing ECO on the routed layout
#
# The routed wires are extracted and the SDC is read again against them, so
# that the port reference is the register nearest the routed mean arrival.
# Hold and setup are then repaired at both corners together, and only the
# nets that the repair and the legalizer touched are routed again.

define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_DB)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

source $::env(ECO_RC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

proc eco_extract {} {
  extract_parasitics -ext_model_file $::env(ECO_RCX)
  write_spef $::env(ECO_SPEF)
  read_spef $::env(ECO_SPEF)
}

proc eco_report { label } {
  puts "$label setup_slack_ps [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]]\
    setup_violations [sta::endpoint_violation_count max]\
    hold_slack_ps [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]\
    hold_violations [sta::endpoint_violation_count min]"
}

define_process_corner -ext_model_index 0 X
eco_extract
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)
eco_report before

# Places before the repair
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}

global_route -start_incremental

# Hold buffers that a setup path can't afford
# Hold repair before routing, on estimated wires, put more delay on some
# inputs than their hold needs once the wires are extracted (up to 240 ps
# on a pass-through input that needed 12), and those paths then miss setup.
# On each failing setup path we take out hold buffers of a single load,
# nearest the endpoint first, as long as the endpoint's hold at the fast
# corner keeps ECO_TRIM_HOLD_MARGIN ps, until the setup deficit is covered.
set trimmed {}
set trimmed_nets {}
if { [info exists ::env(ECO_TRIM_HOLD_MARGIN)] } {
  set taken [dict create]
  foreach end [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    set need [expr {-[get_property $end slack] + 2.0}]
    set points [get_property $end points]
    set endpoint [get_property [lindex $points end] pin]
    set hold_end [lindex [find_timing_paths -path_delay min -corner fast -to $endpoint] 0]
    if { $hold_end eq "" } {
      continue
    }
    set hold_room [expr {[get_property $hold_end slack] - $::env(ECO_TRIM_HOLD_MARGIN)}]
    set fast_arrival [dict create]
    foreach point [get_property $hold_end points] {
      dict set fast_arrival [get_full_name [get_property $point pin]] [get_property $point arrival]
    }
    set slow_arrival [dict create]
    foreach point $points {
      dict set slow_arrival [get_full_name [get_property $point pin]] [get_property $point arrival]
    }
    foreach point [lreverse $points] {
      if { $need <= 0 } {
        break
      }
      set pin_name [get_full_name [get_property $point pin]]
      if { ![regexp {^(hold\d+)/Y$} $pin_name -> name] || [dict exists $taken $name] } {
        continue
      }
      set inst [$block findInst $name]
      set out_net [[$inst findITerm Y] getNet]
      if { [llength [$out_net getITerms]] != 2 || [llength [$out_net getBTerms]] != 0 } {
        continue
      }
      if { ![dict exists $fast_arrival "$name/Y"] || ![dict exists $fast_arrival "$name/A"] } {
        continue
      }
      set fast_delay [expr {[dict get $fast_arrival "$name/Y"] - [dict get $fast_arrival "$name/A"]}]
      if { $fast_delay > $hold_room } {
        break
      }
      set hold_room [expr {$hold_room - $fast_delay}]
      set need [expr {$need - ([dict get $slow_arrival "$name/Y"] - [dict get $slow_arrival "$name/A"])}]
      dict set taken $name 1
      lappend trimmed $name
      lappend trimmed_nets [[[$inst findITerm A] getNet] getName] [$out_net getName]
    }
  }
  if { [llength $trimmed] > 0 } {
    remove_buffers {*}$trimmed
  }
  utl::info FLW 992 "Took out [llength $trimmed] hold buffers that setup paths could not afford."
}

# Port buffers that repair took out
# Earlier repair may rebuild the logic behind an input port without its
# buffer. A port may meet registers, buffers and inverters but no other
# logic, so a port whose net reaches other logic gets a buffer again, next
# to its pin.
if { [info exists ::env(ECO_PORT_BUFFERS)] && $::env(ECO_PORT_BUFFERS) } {
  set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT" } {
      continue
    }
    set loads [$net getITerms]
    if { [llength $loads] == 0 || [get_property [get_ports [$bterm getName]] is_clock] } {
      continue
    }
    set logic 0
    # A register's asynchronous reset or set counts as logic too
    foreach iterm $loads {
      if { ![regexp {^(BUF|INV|SDF|DFF|DLL|ICG)} [[[$iterm getInst] getMaster] getName]]
           || [[$iterm getMTerm] getName] in {RESETN SETN} } {
        set logic 1
      }
    }
    if { !$logic || ([llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]) } {
      continue
    }
    set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    set buffer [odb::dbInst_create $block $buffer_master "eco_port_buffer_$name"]
    set inner [odb::dbNet_create $block "eco_port_$name"]
    $inner setSigType SIGNAL
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    set box [$bterm getBBox]
    $buffer setLocation [expr {min(max([$box xMin], [[$block getCoreArea] xMin]), [[$block getCoreArea] xMax] - 1000)}] \
      [expr {min(max([$box yMin], [[$block getCoreArea] yMin]), [[$block getCoreArea] yMax] - 1000)}]
    $buffer setPlacementStatus PLACED
    lappend trimmed_nets [$net getName] [$inner getName]
    incr added
  }
  utl::info FLW 993 "$added input ports got their buffer again."
}

# Registers that the tree clocks early
# The port budgets count from the registers' mean clock arrival, and the
# tree clocks some receive registers 40 to 50 ps before it, for the paths
# that they launch. Where a register's incoming path misses the setup
# margin while the paths that it launches and its own hold at the fast
# corner keep ECO_LATE_CLOCK_ROOM ps, it takes its clock from a buffer of
# its own on the same leaf net, which comes about 20 ps later. With less
# room, but ECO_LATE_CLOCK_SMALL_ROOM ps, the buffer is a small fast one
# (ECO_LATE_CLOCK_SMALL_CELL), which delays the clock by about 8 ps. That
# serves the paths from the ports in ECO_LATE_CLOCK_PORTS, or with
# ECO_LATE_CLOCK_ALL every failing path.
# Hardened blocks whose receive inputs still miss while their outputs have
# room get their clock pin one delay buffer later (ECO_CLOCK_DELAY_PINS)
if { [info exists ::env(ECO_CLOCK_DELAY_PINS)] } {
  set delayed 0
  foreach pin_name $::env(ECO_CLOCK_DELAY_PINS) {
    set owner [lindex [split $pin_name /] 0]
    if { [$block findInst eco_clkdly_$owner] ne "NULL" } {
      continue
    }
    if { [llength [get_pins -quiet $pin_name]] != 1 } {
      utl::error FLW 995 "No clock pin $pin_name for a delay buffer."
    }
    insert_buffer -buffer_cell $::env(ECO_CLOCK_DELAY_CELL) -load_pins [list $pin_name] \
      -buffer_name eco_clkdly_$owner -net_name eco_clknet_dly_$owner
    [[[$block findInst $owner] findITerm [lindex [split $pin_name /] 1]] getNet] setSigType CLOCK
    incr delayed
  }
  utl::info FLW 996 "$delayed delay buffers on block clock pins."
}

set late_clocked 0
if { [info exists ::env(ECO_LATE_CLOCK_PORTS)] } {
  set late_masters [dict create big [[ord::get_db] findMaster $::env(ECO_LATE_CLOCK_CELL)] \
                     small [[ord::get_db] findMaster $::env(ECO_LATE_CLOCK_SMALL_CELL)]]
  set room $::env(ECO_LATE_CLOCK_ROOM)
  set small_room $::env(ECO_LATE_CLOCK_SMALL_ROOM)
  set groups [dict create]
  set late_from [list -from [get_ports $::env(ECO_LATE_CLOCK_PORTS)]]
  if { [info exists ::env(ECO_LATE_CLOCK_ALL)] && $::env(ECO_LATE_CLOCK_ALL) } {
    set late_from {}
  }
  foreach end [find_timing_paths -path_delay max -corner slow {*}$late_from \
                 -group_path_count 1000 -endpoint_path_count 1 -slack_max $::env(ECO_SETUP_MARGIN)] {
    set data_pin [get_property [lindex [get_property $end points] end] pin]
    set name [get_full_name [get_cells -of_objects $data_pin]]
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      continue
    }
    set clock_iterm [$inst findITerm CLK]
    if { $clock_iterm eq "NULL" } {
      continue
    }
    set net_name [[$clock_iterm getNet] getName]
    if { ([dict exists $groups [list $net_name big]] && $inst in [dict get $groups [list $net_name big]])
         || ([dict exists $groups [list $net_name small]] && $inst in [dict get $groups [list $net_name small]]) } {
      continue
    }
    set launched [lindex [find_timing_paths -path_delay max -corner slow -from [get_pins $name/CLK]] 0]
    set held [lindex [find_timing_paths -path_delay min -corner fast -to $data_pin] 0]
    if { $launched eq "" || $held eq "" } {
      continue
    }
    set free [expr {min([get_property $launched slack], [get_property $held slack])}]
    if { $free >= $room } {
      dict lappend groups [list $net_name big] $inst
    } elseif { $free >= $small_room } {
      dict lappend groups [list $net_name small] $inst
    }
  }
  foreach key [dict keys $groups] {
    lassign $key net_name size
    set leaf [$block findNet $net_name]
    set insts [lsort -unique [dict get $groups $key]]
    set tag [regsub -all {[^A-Za-z0-9_]} $net_name _]_$size
    set buffer [odb::dbInst_create $block [dict get $late_masters $size] "eco_late_clock_$tag"]
    set late [odb::dbNet_create $block "eco_late_$tag"]
    $late setSigType CLOCK
    [$buffer findITerm A] connect $leaf
    [$buffer findITerm Y] connect $late
    set x 0
    set y 0
    foreach inst $insts {
      set clock_iterm [$inst findITerm CLK]
      $clock_iterm disconnect
      $clock_iterm connect $late
      lassign [$inst getLocation] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
    $buffer setLocation [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
    $buffer setPlacementStatus PLACED
    incr late_clocked [llength $insts]
  }
  utl::info FLW 994 "$late_clocked registers on [dict size $groups] later clock buffers."
}

repair_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN)

# Cells off the critical paths back to LVT, where a level's SLVT share
# runs near the specification's 32%. The recovery keeps the setup margin:
# without it, it took the pass-through outputs down to the estimate's last
# picosecond, and the routed extraction then read them 26 ps short.
if { $::env(ECO_RECOVER_POWER) > 0 } {
  repair_timing -recover_power $::env(ECO_RECOVER_POWER) -setup_margin $::env(ECO_SETUP_MARGIN)
}
detailed_placement

# Nets of new or moved cells lose their wires and are routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $places $name] && [dict get $places $name] eq [$inst getLocation] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
foreach name $trimmed_nets {
  set net [$block findNet $name]
  if { $net ne "NULL" } {
    dict set touched $name $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 990 "Routing [dict size $touched] touched nets again."

global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 0

eco_extract
eco_report after
write_db $::env(ECO_DB)
