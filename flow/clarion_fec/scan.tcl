# Chip scan chains

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Return the net on a pin of a pad whose name ends in the given word
proc ::fec_pad_net {block word pin} {
    foreach inst [$block getInsts] {
        if {[regexp "u_pad_\[nsew\]\\d\\d_${word}\$" [$inst getName]] && [$inst findITerm $pin] ne "NULL"} {
            return [[$inst findITerm $pin] getNet]
        }
    }
    error "no pad for $word"
}

# Trace a register's clock back to its pad or divider buffer
proc ::fec_clock_source {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_IOPad* $master] || [regexp {u_(div|phase)_buffer$} [$inst getName]]} {
            return [$inst getName]
        }
        set next [$inst findITerm [expr {[string match *mux2* $master] ? "A0" : "CLK"}]]
        if {$next eq "NULL"} {
            set next [$inst findITerm A]
        }
        if {$next eq "NULL"} {
            return [$inst getName]
        }
        set iterm $next
    }
    error "no clock source found"
}

# Insert a lockup latch after a register's output net
proc ::fec_lockup {block launch data name} {
    set db [ord::get_db]
    set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] $name]
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${name}_tie]
    lassign [$launch getLocation] x y
    foreach inst [list $latch $tie] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    set high [odb::dbNet_create $block ${name}_high]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
    [$latch findITerm D] connect $data
    set output [odb::dbNet_create $block ${name}_q]
    [$latch findITerm Q] connect $output
    return $output
}

# Collect the chip-level scan flip-flops by place, then group them by clock source
# Core takes two places in the order, so that each other domain borders only core, to which it has bounded paths.
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
        continue
    }
    lassign [$inst getLocation] x y
    lappend flops [list [::fec_clock_source [$inst findITerm CLK]] [expr {$y / (100 * $micron)}] $x $inst]
}
set flops [lsort -index 1 -integer [lsort -index 2 -integer $flops]]
set core_count 0
foreach entry $flops {
    if {[string match *core_clk [lindex $entry 0]]} {
        incr core_count
    }
}
set ranked {}
set core_seen 0
foreach entry $flops {
    set source [lindex $entry 0]
    if {[string match *ring_clk $source]} {
        set rank 0
    } elseif {[string match *core_clk $source]} {
        set rank [expr {[incr core_seen] <= $core_count / 2 ? 1 : 3}]
    } elseif {[string match *sym_clk $source]} {
        set rank 2
    } else {
        set rank 4
    }
    lappend ranked [linsert $entry 0 $rank]
}
set flops [lmap entry [lsort -integer -index 0 $ranked] {lrange $entry 1 end}]

# Keep each synchronizer's second stage right behind its first, so that no first stage drives another register
set ordered {}
set placed {}
foreach entry $flops {
    set inst [lindex $entry 3]
    if {[dict exists $placed [$inst getName]]} {
        continue
    }
    lappend ordered $entry
    dict set placed [$inst getName] 1
    if {[string match *stage_first* [$inst getName]]} {
        foreach sink [[[$inst findITerm Q] getNet] getITerms] {
            set next [$sink getInst]
            if {[[$sink getMTerm] getName] eq "D" && [$next findITerm SCD] ne "NULL"
                    && ![dict exists $placed [$next getName]]} {
                foreach other $flops {
                    if {[lindex $other 3] eq $next} {
                        lappend ordered $other
                    }
                }
                dict set placed [$next getName] 1
            }
        }
    }
}

# Split them into three chains ahead of the channels, each ending on an ordinary register
# A lockup latch follows each register whose clock source differs from the next one's, the channel's included.
set scan_enable [::fec_pad_net $block scan_en p2c]
set core_source ""
foreach entry $flops {
    if {[string match *core_clk [lindex $entry 0]]} {
        set core_source [lindex $entry 0]
    }
}
# Each chain takes a share of the chip registers. A level whose chains carry unequal numbers of
# partitions sets FEC_CHAIN_SHARES, so that the chains come out near their mean.
set shares {1 1 1}
if {[info exists ::env(FEC_CHAIN_SHARES)]} {
    set shares $::env(FEC_CHAIN_SHARES)
}
set chains [llength $shares]
set share_sum [tcl::mathop::+ {*}$shares]
set total [llength $ordered]
set start 0
set taken 0
for {set chain 0} {$chain < $chains} {incr chain} {
    incr taken [lindex $shares $chain]
    set end [expr {$total * $taken / $share_sum}]
    while {$end > $start && $end < $total && [string match *stage_first* [[lindex $ordered [expr {$end - 1}] 3] getName]]} {
        incr end
    }
    set segment [lrange $ordered $start [expr {$end - 1}]]
    set start $end

    # Take the chain's input from its pad, and its channel's scan_in pin from the last register
    set previous [::fec_pad_net $block scan_in$chain p2c]
    set channel_pin "NULL"
    foreach iterm [$previous getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "fec_channel"} {
            set channel_pin $iterm
        }
    }
    if {$channel_pin eq "NULL"} {
        error "scan_in$chain reaches no channel"
    }
    $channel_pin disconnect

    # Retime the chain's input on a clock branch of its own
    # The input is budgeted against the core clock at its pad, while the chip's registers are clocked
    # 1 to 3.5 ns later through the tree. Taken straight into the first register, its hold needed
    # 3.5 ns of delay cells on the wire from the south pads, which left 0.05 ns of setup at the slow
    # corner. A scan register near the clock pad, on a branch that the clock script builds from the
    # tree's root to the registers' mean arrival, takes the input over that long wire, and a lockup
    # latch passes it to the first register half a period later. The branch's net has no driver until
    # then, so that the tree builder leaves these cells out of its clusters.
    set clock_net [::fec_pad_net $block core_clk p2c]
    lassign [[$clock_net getFirstOutput] getAvgXY] - clock_x clock_y
    set core [$block getCoreArea]
    set clock_x [expr {min(max($clock_x, [$core xMin]), [$core xMax])}]
    set clock_y [expr {min(max($clock_y, [$core yMin]), [$core yMax])}]
    set retime [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbpq_1] scan_retime_${chain}_input]
    set tie_high [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] scan_retime_${chain}_input_tiehi]
    set tie_low [odb::dbInst_create $block [$db findMaster sg13g2_tielo] scan_retime_${chain}_input_tielo]
    foreach inst [list $retime $tie_high $tie_low] {
        $inst setLocation $clock_x $clock_y
        $inst setPlacementStatus PLACED
    }
    set high [odb::dbNet_create $block scan_retime_${chain}_input_high]
    set low [odb::dbNet_create $block scan_retime_${chain}_input_low]
    [$tie_high findITerm L_HI] connect $high
    [$tie_low findITerm L_LO] connect $low
    [$retime findITerm RESET_B] connect $high
    [$retime findITerm D] connect $low
    [$retime findITerm SCD] connect $previous
    [$retime findITerm SCE] connect $scan_enable
    set input_clock [$block findNet scan_input_clk]
    if {$input_clock eq "NULL"} {
        set input_clock [odb::dbNet_create $block scan_input_clk]
        $input_clock setSigType CLOCK
    }
    [$retime findITerm CLK] connect $input_clock
    set previous [odb::dbNet_create $block scan_retime_${chain}_input_q]
    [$retime findITerm Q] connect $previous
    set previous [::fec_lockup $block $retime $previous "scan_lockup_${chain}_input"]

    set source ""
    set launch ""
    set changes 0
    foreach entry [concat $segment [list [list $core_source 0 0 ""]]] {
        set inst [lindex $entry 3]
        if {$source ne "" && [lindex $entry 0] ne $source} {
            set previous [::fec_lockup $block $launch $previous "scan_lockup_${chain}_$changes"]
            incr changes
        }
        set source [lindex $entry 0]
        if {$inst eq ""} {
            break
        }
        set launch $inst
        [$inst findITerm SCD] connect $previous
        [$inst findITerm SCE] connect $scan_enable
        set output [$inst findITerm Q]
        if {[$output getNet] eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
            $output connect $net
        }
        set previous [$output getNet]
    }
    $channel_pin connect $previous
    puts "Scan: chain $chain has [llength $segment] chip registers ahead of [[$channel_pin getInst] getName], $changes lockup latches"
}
global_connect
