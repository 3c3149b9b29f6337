# Boundary antenna diodes

# Put a diode beside each input pin
# The chip routes to this level's abstract, which has no gate area, so its wires to these pins
# are checked against the diode here.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block getCoreArea]
set width [$diode getWidth]
set height [$diode getHeight]
set count 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $height)}]
    set inst [odb::dbInst_create $block $diode port_diode_[incr count]]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
}
puts "Antenna: $count diodes at the input pins"

# Legalize them and tie their supplies
global_connect
detailed_placement
check_placement -verbose
