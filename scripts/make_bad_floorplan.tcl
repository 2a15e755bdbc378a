read_db $::env(PLACED_DB)
set block [ord::get_db_block]

# an SRAM turned on its side
foreach inst [$block getInsts] {
  if {[string match fake* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    break
  }
}

# a south pin moved to the north edge
set bterm [$block findBTerm credit]
odb::dbBPin_destroy [lindex [$bterm getBPins] 0]
set pin [odb::dbBPin_create $bterm]
set top [[$block getDieArea] yMax]
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M5] 50000 [expr {$top - 100}] 50024 $top
$pin setPlacementStatus PLACED

# a chain cut at its first flop
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}

write_db $::env(BAD_DB)
