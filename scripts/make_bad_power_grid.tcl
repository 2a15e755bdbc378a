read_db $::env(POWER_DB)
set block [ord::get_db_block]

# every M9 VDD strap under a pad centred at the given x removed over its whole length
set target [ord::microns_to_dbu $::env(BAD_STRAP_X)]
set reach [ord::microns_to_dbu 8.0]
set doomed {}
foreach wire [[$block findNet VDD] getSWires] {
  foreach box [$wire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
    if {abs(([$box xMin] + [$box xMax]) / 2 - $target) <= $reach} {
      lappend doomed $box
    }
  }
}
if {![llength $doomed]} {
  error "no M9 VDD strap within 8 um of x = $::env(BAD_STRAP_X)"
}
foreach box $doomed {
  odb::dbSBox_destroy $box
}
puts "removed [llength $doomed] M9 VDD shapes within 8 um of x = $::env(BAD_STRAP_X)"

write_db $::env(BAD_DB)
