# Scan swap: every DFFHQN flop becomes the SDFH of the same drive and Vt, keeping its
# name. SE goes to scan_en. SI takes the flop's own D until the chains are stitched,
# so the flop behaves the same whatever scan_en is.
# Flops of other masters, such as the reset synchronizers' DFFASRHQN, stay as they are.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 910 "scan_en drives no net"
}

set swapped 0
set kept [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![regexp {^DFFHQN(x\d+_ASAP7_75t_\w+)$} $master_name -> suffix]} {
    if {[$master isSequential]} {
      dict incr kept $master_name
    }
    continue
  }

  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  set scan_master [$db findMaster SDFH$suffix]
  if {$scan_master eq "NULL"} {
    utl::error FLW 911 "no SDFH$suffix for $name"
  }

  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  [$inst findITerm D] connect $data
  [$inst findITerm SI] connect $data
  [$inst findITerm SE] connect $scan_enable
  [$inst findITerm CLK] connect $clock
  if {$output ne "NULL"} {
    [$inst findITerm QN] connect $output
  }
  incr swapped
}

utl::info FLW 912 "Scan swap: $swapped flops now SDFH"
dict for {master count} $kept {
  utl::info FLW 913 "Scan swap: $count $master left as they are"
}
