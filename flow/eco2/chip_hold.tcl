# Chip ECO 2 hold repair on spare delay cells

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_patch.odb 6_0_rebuilt.sdc
source $::env(FEC_FLOW)/eco2/chip_common.tcl
source $::env(RESULTS_DIR)/6_1_patch.state
foreach mode {func shift} {
    source $::env(RESULTS_DIR)/6_0_rebuilt_$mode.timing
    source $::env(RESULTS_DIR)/6_1_patch_$mode.timing
}

# Find the new sinks below the hold target in either mode
# The timing sessions read hold lower than sign-off, by nearly the same amount on every path, so a new
# sink must reach the chip's own worst hold of that mode before the change, plus a margin.
set margin $::env(FEC_ECO2_HOLD_MARGIN)
set delay_ns $::env(FEC_ECO2_DELAY_NS)
set short {}
foreach mode {func shift} {
    set target [expr {[dict get $timing(6_0_rebuilt,$mode) hold] + $margin}]
    dict for {sink slacks} [dict get $timing(6_1_patch,$mode) sinks] {
        set slack [dict get $slacks hold]
        if {$slack ne "" && $slack < $target} {
            set cells [expr {int(ceil(($target - $slack) / $delay_ns))}]
            if {![dict exists $short $sink] || [dict get $short $sink] < $cells} {
                dict set short $sink $cells
            }
            ::step "hold at $sink in $mode mode [format %.3f $slack] ns, target [format %.3f $target] ns: $cells delay cells"
        }
    }
}

# Put the delay cells in front of each short sink
# Each cell takes the free delay spare nearest to the driver of the sink's net, so that the long wire
# lies behind the delay cell and a partition pin, whose abstract gives no gate area, does not hang a
# long wire on the delay cell's input.
if {[dict size $short] > 0} {
    source $::env(FASTROUTE_TCL)
    global_route -start_incremental
    dict for {name cells} $short {
        set sink [::iterm $name]
        for {set index 1} {$index <= $cells} {incr index} {
            set source [$sink getNet]
            set spare [::take dly [::center [::driver $source]]]
            set delayed [::new_net "[$source getName]_hold$index"]
            ::attach $spare A $source
            ::attach $spare X $delayed
            ::attach [$sink getInst] [[$sink getMTerm] getName] $delayed
            lappend patch_rows [list - [$spare getName] "hold delay $index into $name"]
        }
    }
    ::route 6_1_hold
}
::step "[dict size $short] sinks repaired with [llength $used] delay cells"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
set state [open $::env(RESULTS_DIR)/6_1_fill.state w]
puts $state [list set fill_rows $patch_rows]
puts $state [list set fill_touched [lsort -unique [concat $patch_touched [dict keys $touched]]]]
close $state
