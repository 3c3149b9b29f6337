# Chip power on one activity window

# Stop on the first error with a line that the driver script finds
proc fail {message} {
    puts "idle_power: $message"
    exit 1
}

foreach name {POWER_CHIP_NETLIST POWER_CHANNEL_NETLIST POWER_CHIP_SPEF POWER_CHANNEL_SPEF POWER_SDC POWER_ACTIVITY POWER_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}

# Read the typical libraries of the cells, pads and SRAMs
set stdcell $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libraries [list $stdcell $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
foreach sram {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    lappend libraries $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib
}
foreach library $libraries {
    if {![file exists $library]} {
        fail "missing library $library"
    }
    read_liberty $library
}

# Link the chip with its partition netlist below every partition instance
read_verilog $::env(POWER_CHANNEL_NETLIST)
read_verilog $::env(POWER_CHIP_NETLIST)
link_design clarion_fec
set channels [get_cells -filter "ref_name==fec_channel" *]
puts "idle_power: linked clarion_fec with [llength $channels] partition instances, [llength [sta::network_leaf_instances]] leaf cells"
if {[llength $channels] == 0} {
    fail "no fec_channel instance in the chip netlist"
}

# Read the chip's parasitics and the partition's below each instance
read_spef $::env(POWER_CHIP_SPEF)
foreach channel $channels {
    read_spef -path [get_full_name $channel] $::env(POWER_CHANNEL_SPEF)
}
puts "idle_power: parasitics read"
report_parasitic_annotation

# Apply the functional constraints
read_sdc $::env(POWER_SDC)

# Read the mapped activity
set table [open $::env(POWER_ACTIVITY)]
set entries 0
array set ports {}
while {[gets $table line] >= 0} {
    if {[string index $line 0] eq "#"} {
        continue
    }
    if {[llength $line] != 4} {
        fail "line not understood in $::env(POWER_ACTIVITY): $line"
    }
    lassign $line instance pin density duty
    if {$instance eq "port"} {
        set ports($pin) [list $density $duty]
    } else {
        lappend activity($instance) $pin $density $duty
    }
    incr entries
}
close $table
puts "idle_power: $entries activity entries read"

# Annotate register, gate, macro and pad outputs by instance name
# The densities are per second, and the command takes them per nanosecond, the libraries' time unit.
set annotated 0
foreach instance [sta::network_leaf_instances] {
    set key [string map {\\ {} / .} [get_full_name $instance]]
    if {![info exists activity($key)]} {
        continue
    }
    foreach {pin density duty} $activity($key) {
        set object [get_pins -quiet -of_objects $instance -filter "lib_pin_name==$pin"]
        if {[llength $object] != 1} {
            fail "no pin $pin on [get_full_name $instance]"
        }
        set_power_activity -pins $object -density [expr {$density * 1e-9}] -duty $duty
        incr annotated
    }
    unset activity($key)
}
set left [array size activity]
if {$left > 0} {
    fail "$left instances of the activity table are not in the netlist, first [lindex [array names activity] 0]"
}

# Annotate the data inputs
# The clock inputs keep their clock's activity.
set sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend sources [get_full_name $source]
    }
}
set inputs 0
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $sources} {
        continue
    }
    if {![info exists ports($name)]} {
        fail "input $name has no activity"
    }
    lassign $ports($name) density duty
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
    incr inputs
}
puts "idle_power: $annotated cell outputs and $inputs data inputs annotated"

# Count the cell outputs by the origin of their activity
# Activity does not propagate from SRAM outputs, so those and the buffers behind them stay unknown.
array set origins {}
foreach instance [sta::network_leaf_instances] {
    set iterator [$instance pin_iterator]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        if {[$pin is_pwr_gnd] || [get_property $pin direction] ne "output"} {
            continue
        }
        set origin [lindex [get_property $pin activity] 2]
        incr origins($origin)
        if {$origin eq "unknown"} {
            incr unknown([get_property $instance ref_name])
        }
    }
    $iterator finish
}
set counts {}
foreach origin [lsort [array names origins]] {
    lappend counts "$origin $origins($origin)"
}
puts "idle_power: cell outputs by activity origin: [join $counts {, }]"
foreach cell [lsort [array names unknown]] {
    puts "idle_power: unknown activity on $unknown($cell) outputs of $cell"
}

# Report power by group
report_power -digits 6
report_power -format json -digits 6 > $::env(POWER_REPORT)
puts "idle_power: report written to $::env(POWER_REPORT)"

# Write the power of every cell, for the breakdown by block
set cells [open $::env(POWER_REPORT).cells w]
puts $cells "# instance cell internal_w switching_w leakage_w total_w"
foreach instance [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $instance]]
    puts $cells "$name [get_property $instance ref_name] [sta::instance_power $instance [sta::cmd_scene]]"
}
close $cells
