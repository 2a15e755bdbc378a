read_db $::env(POWER_DB)
set block [ord::get_db_block]

# the M9 VDD strap nearest the given x removed over its whole length
set target [ord::microns_to_dbu $::env(BAD_STRAP_X)]
set nearest {}
foreach wire [[$block findNet VDD] getSWires] {
  foreach box [$wire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $target)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set doomed {}
    }
    if {$distance == $nearest} {
      lappend doomed $box
    }
  }
}
foreach box $doomed {
  odb::dbSBox_destroy $box
}
puts "removed [llength $doomed] M9 VDD shapes [ord::dbu_to_microns $nearest] um from x = $::env(BAD_STRAP_X)"

write_db $::env(BAD_DB)
