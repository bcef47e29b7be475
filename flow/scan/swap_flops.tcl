set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet $::env(SCAN_ENABLE)]
if {$scan_enable eq "NULL"} {
  error "no net $::env(SCAN_ENABLE) for the scan enable"
}

# SWAP
# Every DFFHQN becomes the SDFH of its drive and flavour, under its own name, place, group and
# dont_touch. SDFH has only QN, so DFFHQN is the only flop that synthesis may use.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$twin eq "NULL"} {
    error "no scan twin for [$master getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach term {CLK D QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  set group [$inst getGroup]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  dict for {term net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $term] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  $flop setOrient $orient
  $flop setLocation {*}$location
  $flop setPlacementStatus $status
  $flop setDoNotTouch $kept
  incr swapped
}

set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF|^DH|^DL}]]
if {$left} {
  error "$left flops or latches have no scan twin"
}
utl::info FLW 901 "Swapped $swapped flops to their scan twins."
