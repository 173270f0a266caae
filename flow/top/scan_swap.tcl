# Scan flops in place of the plain ones, synchronizers aside
#
# As in the slice, each DFFHQN is rebuilt as the SDFH of the same drive and
# threshold under its own name, with SE on scan_en and SI on D until the
# chains are stitched. The two flops of every synchronizer (instances named
# u_*_sync) stay as they are and stay off the chains. The reset synchronizers
# use the kit's asynchronous-reset flop, which has no scan twin anyway.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if { $scan_enable eq "NULL" } {
  utl::error FLW 951 "No scan_en net in [$block getName]."
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^(DFF|ASYNC)} $master_name] } {
    continue
  }
  if { [regexp {(^|\.)u_\w*_sync\.} $name] } {
    incr kept
    continue
  }
  if { ![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive vt] } {
    utl::error FLW 952 "$name is a $master_name, which has no scan twin."
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if { $scan_master eq "NULL" } {
    utl::error FLW 953 "No scan flop for $master_name."
  }

  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  [$scan_flop findITerm D] connect $data
  [$scan_flop findITerm SI] connect $data
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm CLK] connect $clock
  if { $output ne "NULL" } {
    [$scan_flop findITerm QN] connect $output
  }
  incr swapped
}

utl::info FLW 954 "Swapped $swapped flops for scan flops, kept $kept synchronizer flops."

# Rebuilding a flop drops the exceptions that name its pins, such as those
# of the APB crossing, so the constraints are read again onto the new flops.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
