# Partition antenna diodes

# Put a diode beside each partition input and beside each gate that a partition drives
# The partitions' abstract has no gate or diffusion area, so the router's antenna check can't see
# the wires across their edges.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fec_channel"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set places {}
        if {[$iterm getIoType] eq "INPUT"} {
            lappend places [$iterm getBBox]
        } else {
            foreach load [$net getITerms] {
                if {[$load getInst] ne $inst && [$load getIoType] eq "INPUT"} {
                    lappend places [[$load getInst] getBBox]
                }
            }
        }
        foreach box $places {
            set diode_inst [odb::dbInst_create $block $diode channel_diode_[incr count]]
            $diode_inst setLocation [$box xMax] [$box yMin]
            $diode_inst setPlacementStatus PLACED
            [$diode_inst findITerm A] connect $net
        }
    }
}
puts "Antenna: $count diodes at the partitions' pins and loads"

# Legalize them and tie their supplies
global_connect
detailed_placement
check_placement -verbose
