# every second standard cell of a placed database swapped to the SLVT flavour of the same cell
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
set seen 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP" || ![regexp {^(.*)_ASAP7_75t_(R|L)$} [$master getName] -> cell vt]} {
    continue
  }
  if {[incr seen] % 2} {
    continue
  }
  set slvt [$db findMaster ${cell}_ASAP7_75t_SL]
  if {$slvt ne "NULL" && [$inst swapMaster $slvt]} {
    incr swapped
  }
}
puts "$swapped cells swapped to SLVT"
write_db $::env(BAD_DB)
