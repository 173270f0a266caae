# Scan flops in place of the plain ones
#
# Synthesis maps registers to DFFHQN, which has no scan pins, and odb can't
# swap masters whose pin lists differ, so each flop is rebuilt as the SDFH
# of the same drive and threshold under its own name. SE joins scan_en. SI
# joins D until the chains are stitched: the flop then loads D whatever
# scan_en holds, and no tie net of some 11,000 loads is needed.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if { $scan_enable eq "NULL" } {
  utl::error FLW 921 "No scan_en net in [$block getName]."
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive vt] } {
    if { [regexp {^(DFF|ASYNC)} $master_name] } {
      utl::error FLW 922 "[$inst getName] is a $master_name, which has no scan twin."
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if { $scan_master eq "NULL" } {
    utl::error FLW 923 "No scan flop for $master_name."
  }

  set name [$inst getName]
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

utl::info FLW 924 "Swapped $swapped flops for scan flops."
