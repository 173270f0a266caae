# Synthesis of one level: gatesyn tools/synth.tcl -top NAME -out DIR -platform DIR -sdc FILE -- FILES

# Arguments
set options [dict create -top "" -out "" -platform "" -sdc "" -threads 8 -effort medium \
    -blackbox {} -extra_lib {}]
set files {}
for {set index 0} {$index < [llength $argv]} {incr index} {
    set word [lindex $argv $index]
    if {$word eq "--"} {
        set files [lrange $argv [expr {$index + 1}] end]
        break
    }
    if {![dict exists $options $word]} {
        error "synth.tcl: unknown option $word"
    }
    incr index
    if {$word in {-blackbox -extra_lib}} {
        dict lappend options $word [lindex $argv $index]
    } else {
        dict set options $word [lindex $argv $index]
    }
}
foreach required {-top -out -platform -sdc} {
    if {[dict get $options $required] eq ""} {
        error "synth.tcl: $required is required"
    }
}
if {![llength $files]} {
    error "synth.tcl: no source files"
}
set top [dict get $options -top]
set out [dict get $options -out]
set platform [dict get $options -platform]
file mkdir $out

# Libraries at the slow corner
# LVT comes first, so it sets the units and is preferred where both Vt meet the clock.
set lib_dir $platform/lib/NLDM
set libs {}
foreach vt {LVT SLVT} {
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {SIMPLE AO OA} {
        lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
    }
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
}
lappend libs $lib_dir/fakeram7_128x64.lib
foreach extra [dict get $options -extra_lib] {
    lappend libs $extra
}
foreach lib $libs {
    if {![file exists $lib]} {
        error "synth.tcl: missing library $lib"
    }
    read_liberty $lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_128x64.lef
flow_source $platform/setRC.tcl

# Cells kept out of the netlist
# DFFHQx4 and DFFLQx4 have no scan twin, and only DFFHQN maps one to one onto SDFH.
# Scan flops and clock gates are placed by the scan step and the RTL wrappers alone.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFLQN* DHL* DLL*}

# Registers as written
# Sign-off pairs registers with the RTL by name, so none may be joined, dropped or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count [dict get $options -threads]

# Sources
set blackboxes [dict get $options -blackbox]
set arguments [list -top $top]
foreach box $blackboxes {
    lappend arguments -blackbox $box
}
read_rtl {*}$arguments {*}$files
link_design $top

# Instantiated clock gates stay, also where the enable is constant.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
puts "synth.tcl: [llength $gates] clock gates held"
if {[llength $gates]} {
    set_dont_touch $gates
}

# Constraints of the functional mode
# They source the sign-off helper for their port budgets.
set ::env(FRG_MODE) func
read_sdc -read_dir /opt/signoff [dict get $options -sdc]

# Port delays count from the mean clock arrival at the registers, not from the clock source, so
# the clock is taken to reach the registers with no tree in front of them.
set_clock_latency 0 [all_clocks]

synthesize -effort [dict get $options -effort] -stages $out/stages

write_netlist $out/$top.v
write_register_record $out/$top.registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -group_path_count 20 > $out/paths.txt

# Threshold voltage mix
set standard 0
set slvt 0
set report [open $out/cells.txt]
foreach line [split [read $report] "\n"] {
    if {[regexp {^\s*(\d+)\s+\S+\s+\S+_ASAP7_75t_(L|SL)$} $line -> count vt]} {
        incr standard $count
        if {$vt eq "SL"} {
            incr slvt $count
        }
    }
}
close $report
set share [expr {$standard ? 100.0 * $slvt / $standard : 0.0}]
set summary [format "%s: %d standard cells, %d SLVT (%.1f%%), limit 32%%" $top $standard $slvt $share]
set vt_file [open $out/vt.txt w]
puts $vt_file $summary
close $vt_file
puts "synth.tcl: $summary"
if {$share > 32.0} {
    puts "synth.tcl: ERROR, SLVT share over the limit"
    exit 1
}
