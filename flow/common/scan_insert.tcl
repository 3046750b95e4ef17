# Swap every flop but the synchronizers' for its scan twin

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
if { $scan_enable_port eq "NULL" } {
  utl::error FLW 910 "The design has no scan_en port."
}
set scan_enable [$scan_enable_port getNet]
if { $scan_enable eq "NULL" } {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavor] } {
    continue
  }

  # Synchronizers stay plain, so no chain ends on their first stage
  if { [regexp {sync_stage[12]} [$inst getName]] } {
    incr kept
    continue
  }

  # The scan flop has two more pins, so odb can't swap the master in place
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  set protected [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$flavor"]
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach { pin net } $nets {
    if { $net ne "NULL" } {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  $scan_flop setDoNotTouch $protected
  incr swapped
}

global_connect
utl::info FLW 911 "Scan flops: $swapped swapped, $kept synchronizer flops kept plain."
