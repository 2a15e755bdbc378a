read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set phy [$block findInst u_rx_phy]
set box [$phy getBBox]

# a signal wire on M4 from 10 um inside the RX PHY to 2 um past its east edge, with a via up to M5 inside
set net [[$phy findITerm {rx_data[128]}] getNet]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
set x [expr {[$box xMax] - 10 * $units}]
set encoder [odb::new_dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer M4] ROUTED
$encoder addPoint [expr {[$box xMax] + 2 * $units}] $y
$encoder addPoint $x $y
$encoder addTechVia [$tech findVia VIA45]
$encoder addPoint $x [expr {$y + $units}]
$encoder end
puts "over [$net getName]"

# a wire onto a PHY pin from outside, which the check must accept
set iterm [$phy findITerm {rx_data[0]}]
set pin [$iterm getBBox]
set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
$encoder begin [odb::dbWire_create [$iterm getNet]]
$encoder newPath [$tech findLayer M4] ROUTED
$encoder addPoint [expr {([$pin xMin] + [$pin xMax]) / 2}] $y
$encoder addPoint [expr {[$box xMax] + 2 * $units}] $y
$encoder end
puts "pin [[$iterm getNet] getName]"

# a buffer 2 um east of the PHY, inside its keep-out
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] keepout_buffer]
$buffer setLocation [expr {[$box xMax] + 2 * $units}] [expr {[$box yMin] + 20 * $units}]
$buffer setPlacementStatus PLACED

write_db $::env(BAD_DB)
