# Corner view read-back

source [file dirname [info script]]/libraries.tcl
set level $::env(VIEW_LEVEL)
set corner $::env(VIEW_CORNER)
set folder $::env(VIEW_DIR)/$level
set failed {}

# Report one read-back
proc verdict {view problems} {
    if {[llength $problems]} {
        foreach problem [lrange $problems 0 9] {
            puts "  $problem"
        }
        puts "views $::level $view: FAIL"
        lappend ::failed $view
    } else {
        puts "views $::level $view: PASS"
    }
}

# Return the names and directions of a list of ports or Liberty pins
proc directions {objects} {
    set found {}
    foreach object $objects {
        dict set found [get_full_name $object] [get_property $object direction]
    }
    return $found
}

# Load the corner, the level's own view and the netlist
puts "Reading the $corner libraries and $folder/$level.v"
read_view_libraries $corner $level $::env(VIEW_DIR)
read_liberty $folder/${level}_$corner.lib
read_verilog $folder/$level.v
link_design $level

# Compare the netlist's instances with the libraries
set missing {}
set boxes 0
foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    if {[get_lib_cells -quiet */$cell] eq ""} {
        if {[string match bondpad_* $cell]} {
            incr boxes
        } else {
            lappend missing "[get_full_name $inst] ($cell) has no timing view"
        }
    }
}
if {$corner eq "typ"} {
    puts "Netlist: [llength [get_cells *]] instances, [llength [get_ports *]] ports, $boxes bond pads without a timing view"
    verdict netlist $missing
}

# Compare the Liberty cell's pins with the netlist's ports
set model [get_lib_cells ${level}_$corner/$level]
set pins {}
foreach pin [get_lib_pins -of_objects $model] {
    if {![$pin is_bus] && ![$pin is_bundle] && ![$pin is_pwr_gnd]} {
        lappend pins $pin
    }
}
set pin_directions [directions $pins]
set port_directions [directions [get_ports *]]
set problems {}
dict for {name direction} $port_directions {
    if {![dict exists $pin_directions $name]} {
        lappend problems "port $name is not a pin of the Liberty cell"
    } elseif {[dict get $pin_directions $name] ne $direction} {
        lappend problems "port $name is $direction, its Liberty pin [dict get $pin_directions $name]"
    }
}
set handle [open $folder/$level.lef]
set supplies [regexp -all -inline {PIN (\S+)\s+DIRECTION \S+ ;\s+USE (?:POWER|GROUND) ;} [read $handle]]
close $handle
set supplies [lmap {- name} $supplies {set name}]
dict for {name direction} $pin_directions {
    if {![dict exists $port_directions $name] && $name ni $supplies} {
        lappend problems "Liberty pin $name is not a port of the netlist"
    }
}
puts "Liberty $corner: cell $level with [dict size $pin_directions] pins against [dict size $port_directions] netlist ports and the supply pins $supplies of the abstract"
verdict "liberty $corner" $problems

# Read the parasitics and list what they leave unannotated
set spef $folder/${level}_$corner.spef
puts "Reading $spef"
set log $folder/check/spef_$corner.log
file mkdir [file dirname $log]
log_begin $log
read_spef $spef
log_end
set problems {}
set handle [open $log]
foreach line [split [read $handle] \n] {
    if {[string match *Warning* $line]} {
        lappend problems "read_spef: $line"
    }
}
close $handle
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]

# Explain each unannotated driver: an output without loads, or a port on its bond pad
set section ""
set unannotated 0
set floating 0
set bonded 0
foreach line [split $report \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
        continue
    }
    if {$line eq ""} {
        continue
    }
    if {$section ne "unannotated"} {
        lappend problems "partially unannotated: [string trim $line]"
        continue
    }
    incr unannotated
    set name [string trim $line]
    if {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } elseif {[get_pins -quiet $name] ne ""} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
    } else {
        lappend problems "unannotated driver $name is not in the netlist"
        continue
    }
    if {$net in {"" NULL}} {
        incr floating
        continue
    }
    set loads [get_pins -quiet -of_objects $net]
    set ports [get_ports -quiet -of_objects $net]
    if {[llength $loads] + [llength $ports] == 1} {
        incr floating
        continue
    }
    set on_pad 1
    foreach pin $loads {
        if {[get_property $pin name] ne "pad"} {
            set on_pad 0
        }
    }
    if {$on_pad && [llength $ports] == 1} {
        incr bonded
        continue
    }
    lappend problems "unannotated driver $name on net [get_full_name $net]"
}
puts "SPEF $corner: $unannotated unannotated drivers, $floating outputs without loads, $bonded ports on their bond pads"
verdict "spef $corner" $problems
exit [llength $failed]
