# Chip ECO 2 patch on spare cells

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_rebuilt.odb 6_0_rebuilt.sdc
source $::env(FEC_FLOW)/eco2/chip_common.tcl
set break_check [expr {[info exists ::env(FEC_ECO2_BREAK)] ? $::env(FEC_ECO2_BREAK) : ""}]
::step "[join [lmap kind [lsort [dict keys $spares]] {format "%d %s" [llength [dict get $spares $kind]] $kind}] {, }] spares"

# Find a cell by a pattern that must match exactly one
proc ::instance {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "ECO 2: [llength $found] cells match $pattern"
    }
    return [lindex $found 0]
}

# Tap a buffer tree for one more load: its net nearest to the point with room under the fanout limit of 8
# A net qualifies only if one of its loads matches the pattern, so that a flip-flop lands on a clock leaf
# or reset net of the registers that it joins.
proc ::tap {root point pattern} {
    set best ""
    foreach net [::tree $root] {
        set loads [::loads $net]
        set names [lmap iterm $loads {[$iterm getInst] getName}]
        if {[llength $loads] >= 8 || [lsearch -glob $names $pattern] < 0} {
            continue
        }
        set driver [::driver $net]
        set distance [::distance [::center [expr {$driver eq "NULL" ? [lindex $loads 0] : $driver}]] $point]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $net $distance]
        }
    }
    if {$best eq ""} {
        error "ECO 2: no net under [$root getName] with room for a load beside $pattern"
    }
    return [lindex $best 0]
}

# Find the registers of each channel and the nets of the ring's load protocol
# Chain bit (5 + c) x 16 + 3 takes chain[N+1] through an and3 with ~commit and ~ring_reset. Its lower
# neighbour selects between the readback and the shift: the neighbour's shift nand2, which reads bit
# N, gives ~commit, and its feedback nand2 gives accept, which must also open the holding registers'
# gate (accept | ~ring_rst_n, a nand2 of ~accept and ring_rst_n).
set plan {}
foreach channel {0 1 2 3} {
    set bit [expr {(5 + $channel) * 16 + 3}]
    set chain_q [$block findNet [format {u_ring/chain\[%d\]} $bit]]
    set next_q [$block findNet [format {u_ring/chain\[%d\]} [expr {$bit + 1}]]]
    set lower_q [$block findNet [format {u_ring/chain\[%d\]} [expr {$bit - 1}]]]
    set chain_ff [[::driver $chain_q] getInst]
    set load_net [[$chain_ff findITerm D] getNet]
    set and3 [[::driver $load_net] getInst]
    set and3_inputs [lmap pin {A B C} {[$and3 findITerm $pin] getNet}]
    if {[[$and3 getMaster] getName] ne "sg13g2_and3_1" || $next_q ni $and3_inputs} {
        error "ECO 2: chain bit $bit is not loaded through an and3 from bit [expr {$bit + 1}]"
    }

    # Holding and shadow registers of the channel's threshold spacing, with their gates and resets
    set hold_ff [::instance [format {u_ring/hold_thr_log2\\\[%d\\\]$*} [expr {3 * $channel + 2}]]]
    set shadow_ff [::instance [format {u_control/cfg_thr_log2\\\[%d\\\]$*} [expr {3 * $channel + 2}]]]
    set hold_clock [::root [[$hold_ff findITerm CLK] getNet]]
    set shadow_clock [::root [[$shadow_ff findITerm CLK] getNet]]
    set hold_gate [[::driver $hold_clock] getInst]
    if {[[$hold_gate getMaster] getName] ne "sg13g2_slgcp_1"} {
        error "ECO 2: the holding registers of channel $channel are not behind a clock gate"
    }

    # Find accept and ~commit
    set accept ""
    set enable [[::driver [[$hold_gate findITerm GATE] getNet]] getInst]
    foreach pin {A B} {
        set driver [::driver [[$enable findITerm $pin] getNet]]
        if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sg13g2_inv_1"} {
            set accept [::root [[[$driver getInst] findITerm A] getNet]]
        }
    }
    set commit_n ""
    set feedback 0
    foreach iterm [concat [::loads $chain_q] [::loads $lower_q]] {
        set gate [$iterm getInst]
        if {[[$gate getMaster] getName] ni {sg13g2_nand2_1 sg13g2_nand2_2}} {
            continue
        }
        set other [[$gate findITerm [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]] getNet]
        if {[$iterm getNet] eq $lower_q && [::root $other] eq $accept} {
            set feedback 1
        }
        if {[$iterm getNet] eq $chain_q} {
            foreach input $and3_inputs {
                if {$input ne $next_q && [::root $input] eq [::root $other]} {
                    set commit_n [::root $input]
                }
            }
        }
    }
    if {$accept eq "" || !$feedback || $commit_n eq ""} {
        error "ECO 2: accept or ~commit of chain bit $bit not found"
    }

    dict set plan $channel [dict create bit $bit chain_ff $chain_ff chain_q $chain_q load_net $load_net \
        hold_ff $hold_ff shadow_ff $shadow_ff hold_clock $hold_clock shadow_clock $shadow_clock \
        hold_reset [::root [[$hold_ff findITerm RESET_B] getNet]] \
        shadow_reset [::root [[$shadow_ff findITerm RESET_B] getNet]] accept $accept commit_n $commit_n \
        partition [$block findInst [format {g_channel\[%d\].u_channel} $channel]]]
    ::step "channel $channel: chain bit $bit, accept [$accept getName], ~commit [$commit_n getName],\
            holding gate [$hold_gate getName]"
}

# Open the incremental global route before the netlist changes
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Patch each channel
# hold_ahead_off[c] takes chain bit N at an accepted commit. The readback mux passes chain bit N while
# accept is high and the held bit otherwise. The chain bit's load mux takes the readback while commit
# is high and the and3 otherwise, whose output is the shift or ring reset value whenever commit is low.
# cfg_ahead_off[c] takes the held bit at an update and drives the partition's new pin.
set rows {}
set sinks {}
set points {}
dict for {channel entry} $plan {
    dict with entry {}
    set chain_point [::center $chain_ff]
    set pin_point [::center [$partition findITerm cfg_ahead_off]]
    lappend points $chain_point $pin_point

    set hold_spare [::take dff $chain_point]
    set readback_spare [::take mux [::center $hold_spare]]
    set load_spare [::take mux $chain_point]
    set shadow_spare [::take dff $pin_point]

    set hold_net [::new_net [format {hold_ahead_off\[%d\]} $channel]]
    set readback_net [::new_net [format {u_ring/next_ahead_off\[%d\]} $channel]]
    set chain_d_net [::new_net [format {u_ring/chain_next\[%d\]} $bit]]
    set shadow_net [::new_net [format {cfg_ahead_off\[%d\]} $channel]]

    set hold_leaf [::tap $hold_clock [::center $hold_spare] u_ring/hold_*]
    set hold_reset_tap [::tap $hold_reset [::center $hold_spare] u_ring/hold_*]
    set shadow_leaf [::tap $shadow_clock [::center $shadow_spare] u_control/cfg_*]
    set shadow_reset_tap [::tap $shadow_reset [::center $shadow_spare] u_control/cfg_*]
    set accept_tap [::tap $accept [::center $readback_spare] *]
    set commit_tap [::tap $commit_n [::center $load_spare] *]

    # FEC_ECO2_BREAK=clock puts channel 0's shadow bit on a leaf of the holding registers' gate, and
    # =reset its holding bit on the shadow registers' reset, to see the check below stop the script
    if {$break_check eq "clock" && $channel == 0} {
        set shadow_leaf [::tap $hold_clock [::center $shadow_spare] u_ring/hold_*]
    }
    if {$break_check eq "reset" && $channel == 0} {
        set hold_reset_tap [::tap $shadow_reset [::center $hold_spare] u_control/cfg_*]
    }

    ::attach $hold_spare D $chain_q
    ::attach $hold_spare CLK $hold_leaf
    ::attach $hold_spare RESET_B $hold_reset_tap
    ::attach $hold_spare Q $hold_net

    ::attach $readback_spare A0 $hold_net
    ::attach $readback_spare A1 $chain_q
    ::attach $readback_spare S $accept_tap
    ::attach $readback_spare X $readback_net

    ::attach $load_spare A0 $readback_net
    ::attach $load_spare A1 $load_net
    ::attach $load_spare S $commit_tap
    ::attach $load_spare X $chain_d_net
    ::attach $chain_ff D $chain_d_net

    ::attach $shadow_spare D $hold_net
    ::attach $shadow_spare CLK $shadow_leaf
    ::attach $shadow_spare RESET_B $shadow_reset_tap
    ::attach $shadow_spare Q $shadow_net
    ::attach $partition cfg_ahead_off $shadow_net

    dict set plan $channel flops [list $hold_spare $shadow_spare]
    lappend sinks [$hold_spare findITerm D] [$chain_ff findITerm D] [$shadow_spare findITerm D] \
        [$partition findITerm cfg_ahead_off]
    lappend rows [list $channel $hold_spare "holding bit hold_ahead_off\[$channel\]"] \
                 [list $channel $readback_spare "readback next_ahead_off\[$channel\], accept ? chain : held"] \
                 [list $channel $load_spare "load of chain bit $bit, ~commit ? and3 : readback"] \
                 [list $channel $shadow_spare "shadow bit cfg_ahead_off\[$channel\] to the partition pin"]
}
::step "[llength $used] spares connected, [dict size $touched] nets touched"

# Check each ECO flip-flop's clock gate and reset against the registers that it joins
# The clock must come from the same gate through clock buffers only, and the reset from the same net
# through buffers only, so that the holding bit sits on the chip reset alone and not on the ring reset.
set checks {}
set failures {}
dict for {channel entry} $plan {
    dict with entry {}
    foreach spare $flops reference [list $hold_ff $shadow_ff] {
        set gate [[::driver [::root [[$spare findITerm CLK] getNet]]] getInst]
        set reset [::root [[$spare findITerm RESET_B] getNet]]
        set reference_gate [[::driver [::root [[$reference findITerm CLK] getNet]]] getInst]
        set reference_reset [::root [[$reference findITerm RESET_B] getNet]]
        set line "[$spare getName]: CLK on [[[$spare findITerm CLK] getNet] getName] from [$gate getName],\
                  RESET_B on [[[$spare findITerm RESET_B] getNet] getName] from [$reset getName];\
                  [$reference getName] from [$reference_gate getName] and [$reference_reset getName]"
        if {$gate ne $reference_gate || $reset ne $reference_reset} {
            lappend failures $line
        }
        lappend checks $line
        puts "ECO 2: check $line"
    }
}
if {[llength $failures] > 0} {
    error "ECO 2: wrong clock gate or reset: [join $failures "; "]"
}

# Route the patch and write it with its record
::route 6_1_patch
write_db $::env(RESULTS_DIR)/6_1_patch.odb
set state [open $::env(RESULTS_DIR)/6_1_patch.state w]
puts $state [list set patch_rows [lmap row $rows {lreplace $row 1 1 [[lindex $row 1] getName]}]]
puts $state [list set patch_sinks [lmap sink $sinks {$sink getName}]]
puts $state [list set patch_points $points]
puts $state [list set patch_checks $checks]
puts $state [list set patch_touched [dict keys $touched]]
close $state
