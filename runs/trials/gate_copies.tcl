# Clock gate copies: procedures of the tree-stage trial in gate_copies.sh
#
# Each trial runs the tree stage of flow/scripts/cts.tcl on the placed
# database up to the scan restitch, with one way of clocking the gated
# registers, and prints the clk latency at SS on the placement estimate. The
# settings come from the array ::trial, which gate_copies.sh fills.

# Split a list of clock pins into groups of at most size pins, by halving
# along the longer side of their bounding box
proc split_group {sinks size} {
    if {[llength $sinks] <= $size} {
        return [list $sinks]
    }
    set xs {}
    set ys {}
    foreach sink $sinks {
        lassign [[$sink getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$dx >= $dy ? 0 : 1}]
    set keyed {}
    foreach sink $sinks {
        lappend keyed [list [lindex [[$sink getInst] getLocation] $axis] $sink]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set count [llength $keyed]
    set groups [expr {int(ceil(double($count) / $size))}]
    set left [expr {int($groups / 2) * $count / $groups}]
    set low [lmap item [lrange $keyed 0 [expr {$left - 1}]] {lindex $item 1}]
    set high [lmap item [lrange $keyed $left end] {lindex $item 1}]
    return [concat [split_group $low $size] [split_group $high $size]]
}

# The clk gates, cfg_clk's left out
proc clk_gates {} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]] &&
            [[[$inst findITerm CLK] getNet] getName] ne "cfg_clk"} {
            lappend gates $inst
        }
    }
    return $gates
}

# Copy each clk gate so that every copy drives one group of nearby registers
proc copy_clock_gates {size master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set gates [clk_gates]
    set made 0
    foreach gate $gates {
        set out [[$gate findITerm GCLK] getNet]
        set sinks {}
        foreach iterm [$out getITerms] {
            if {[$iterm isInputSignal]} {
                lappend sinks $iterm
            }
        }
        $gate swapMaster $master
        set index 0
        foreach group [split_group $sinks $size] {
            set sum_x 0
            set sum_y 0
            foreach sink $group {
                lassign [[$sink getInst] getLocation] x y
                incr sum_x $x
                incr sum_y $y
            }
            if {$index == 0} {
                set inst $gate
            } else {
                set inst [odb::dbInst_create $block $master "[$gate getName]_copy_$index"]
                foreach pin {CLK ENA SE} {
                    [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
                }
                set net [odb::dbNet_create $block "[$out getName]_copy_$index"]
                $net setSigType CLOCK
                [$inst findITerm GCLK] connect $net
                foreach sink $group {
                    $sink disconnect
                    $sink connect $net
                }
                incr made
            }
            $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $inst setPlacementStatus PLACED
            incr index
        }
    }
    puts "trial: [llength $gates] clk gates, $made copies, groups of up to $size"
}

# Let a flop stand in for each gate while the tree is built, so that the
# tree builder takes the gate for a register
proc stand_in_gates {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L]
    set ::stand_ins {}
    foreach gate [clk_gates] {
        set pin [$gate findITerm CLK]
        set root [$pin getNet]
        set stand [odb::dbInst_create $block $master "stand_in_[llength $::stand_ins]"]
        $stand setLocation {*}[$gate getLocation]
        $stand setPlacementStatus PLACED
        [$stand findITerm CLK] connect $root
        lappend ::stand_ins [list $pin $stand]
        $pin disconnect
    }
    puts "trial: [llength $::stand_ins] clk gates stand in as flops"
}

# Hang each gate on the net that many levels above its stand-in's leaf
proc hang_stand_ins {levels} {
    foreach entry $::stand_ins {
        lassign $entry pin stand
        set net [[$stand findITerm CLK] getNet]
        for {set level 0} {$level < $levels} {incr level} {
            set driver [net_driver $net]
            if {$driver eq ""} {
                break
            }
            set net [[[$driver getInst] findITerm A] getNet]
        }
        $pin connect $net
        odb::dbInst_destroy $stand
    }
    puts "trial: [llength $::stand_ins] clk gates hung $levels levels above their stand-ins"
}

# Clock every gated register from the root instead, a bound for the tree
# builder alone; with record, remember each register's gate
proc ungate_registers {record} {
    set ::gate_of {}
    set ::gate_list {}
    set count 0
    foreach gate [clk_gates] {
        set root [[$gate findITerm CLK] getNet]
        lappend ::gate_list $gate
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                dict set ::gate_of [[$iterm getInst] getName] $gate
                $iterm disconnect
                $iterm connect $root
                incr count
            }
        }
        if {$record} {
            [$gate findITerm CLK] disconnect
        }
    }
    puts "trial: $count gated register clock pins clocked from the root"
}

proc leaf_gate_master {count} {
    set size [expr {$count <= 6 ? 2 : ($count <= 12 ? 3 : 4)}]
    return [[ord::get_db] findMaster ICGx${size}_ASAP7_75t_L]
}

# Gate each leaf's registers again, one gate copy for each gate on a leaf,
# fed from the leaf's parent; a copy takes the place of a leaf buffer whose
# registers all belong to one gate
proc regate_leaves {} {
    set block [ord::get_db_block]
    set used {}
    set made 0
    set replaced 0
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set leaf [[$inst findITerm Y] getNet]
        if {$leaf eq "NULL" || [$leaf getSigType] ne "CLOCK"} {
            continue
        }
        set groups {}
        set total 0
        foreach iterm [$leaf getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr total
            set name [[$iterm getInst] getName]
            if {[dict exists $::gate_of $name]} {
                dict lappend groups [[dict get $::gate_of $name] getName] $iterm
            }
        }
        if {[dict size $groups] == 0} {
            continue
        }
        set parent [[$inst findITerm A] getNet]
        dict for {gate_name sinks} $groups {
            set gate [$block findInst $gate_name]
            set master [leaf_gate_master [llength $sinks]]
            if {![dict exists $used $gate_name]} {
                set copy $gate
                dict set used $gate_name 0
                $copy swapMaster $master
                [$copy findITerm GCLK] disconnect
            } else {
                set copy [odb::dbInst_create $block $master "${gate_name}_leaf_[dict incr used $gate_name]"]
                foreach pin {ENA SE} {
                    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
                }
                incr made
            }
            if {[llength $sinks] == $total} {
                set location [$inst getLocation]
                odb::dbInst_destroy $inst
                [$copy findITerm GCLK] connect $leaf
                [$copy findITerm CLK] connect $parent
                $copy setLocation {*}$location
                $copy setPlacementStatus PLACED
                incr replaced
                break
            }
            set net [odb::dbNet_create $block "${gate_name}_leaf_net_[dict get $used $gate_name]"]
            $net setSigType CLOCK
            [$copy findITerm GCLK] connect $net
            set sum_x 0
            set sum_y 0
            foreach iterm $sinks {
                lassign [[$iterm getInst] getLocation] x y
                incr sum_x $x
                incr sum_y $y
                $iterm disconnect
                $iterm connect $net
            }
            [$copy findITerm CLK] connect $parent
            $copy setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
            $copy setPlacementStatus PLACED
        }
    }
    puts "trial: $made gate copies on leaves, $replaced leaf buffers replaced"
}

# The clk latency at SS as the clock report reads it
proc clk_spread {} {
    sta::redirect_string_begin
    report_clock_latency -clocks clk -scenes slow
    set text [sta::redirect_string_end]
    if {![regexp -line {^\s*([-\d.]+)\s+([-\d.]+)\s+latency$} $text -> earliest latest]} {
        error "trial: no latency of clk at slow"
    }
    return [list $earliest $latest [expr {$latest - $earliest}]]
}

# Taps: outputs of the free-running tree's buffers
proc tap_list {} {
    set taps {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [gate_above $net] ne "free" || [tree_root $net] eq ""} {
            continue
        }
        lassign [$inst getLocation] x y
        lappend taps [list $net [late_arrival [$inst findITerm Y]] $x $y]
    }
    return $taps
}

# A unit drives sequential pins only
proc is_leaf_unit {inst} {
    set net [output_net $inst]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        return 0
    }
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            if {[is_clock_cell [$iterm getInst]]} {
                return 0
            }
            incr count
        }
    }
    return [expr {$count > 0}]
}

proc unit_range {inst} {
    set low 1e9
    set high -1e9
    set sum 0.0
    set count 0
    foreach iterm [[output_net $inst] getITerms] {
        if {[$iterm isInputSignal]} {
            set arrival [late_arrival $iterm]
            set low [expr {min($low, $arrival)}]
            set high [expr {max($high, $arrival)}]
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    return [list $low $high [expr {$sum / $count}]]
}

# Move the leaf units whose registers lie furthest from the median to taps of
# the free-running tree, a few a round, one new load on a tap a round, and
# undo a round that widens the spread
proc tune_units {rounds per_round tolerance max_distance leaves} {
    set block [ord::get_db_block]
    estimate_parasitics -placement
    lassign [clk_spread] earliest latest best
    puts [format "trial tune: start %.1f to %.1f ps, spread %.1f ps" $earliest $latest $best]
    set tried {}
    for {set round 1} {$round <= $rounds} {incr round} {
        set arrivals {}
        foreach pin [all_registers -clock clk -clock_pins] {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
        set arrivals [lsort -real $arrivals]
        set target [lindex $arrivals [expr {[llength $arrivals] / 2}]]
        set taps [tap_list]
        set units {}
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {!([string match ICG* $master] || ($leaves && [string match BUF* $master])) || ![is_leaf_unit $inst]} {
                continue
            }
            set net [[clock_input $inst] getNet]
            if {$net eq "NULL" || [$net getName] eq "cfg_clk" || [gate_above $net] ne "free" ||
                [tree_root $net] eq "" || [dict exists $tried [$inst getName]]} {
                continue
            }
            lassign [unit_range $inst] low high mean
            if {abs($mean - $target) > $tolerance} {
                lappend units [list $inst [expr {max($high - $target, 0.853 * ($target - $low))}] $mean]
            }
        }
        set used {}
        set moves {}
        foreach unit [lsort -real -decreasing -index 1 $units] {
            if {[llength $moves] >= $per_round} {
                break
            }
            lassign $unit inst badness mean
            set pin [clock_input $inst]
            set current [$pin getNet]
            set error [expr {$mean - $target}]
            set required [expr {[late_arrival [net_driver $current]] - $error}]
            lassign [$inst getLocation] unit_x unit_y
            set best_tap ""
            set best_cost 1e9
            foreach tap $taps {
                lassign $tap net arrival x y
                if {[dict exists $used [$net getName]] || $net eq [output_net $inst]} {
                    continue
                }
                set distance [expr {(abs($x - $unit_x) + abs($y - $unit_y)) / 1000.0}]
                if {$distance > $max_distance} {
                    continue
                }
                set cost [expr {abs($arrival - $required) + 0.3 * $distance}]
                if {$cost < $best_cost} {
                    set best_tap $tap
                    set best_cost $cost
                }
            }
            if {$best_tap eq "" || [lindex $best_tap 0] eq $current ||
                abs([lindex $best_tap 1] - $required) > abs($error) - 4.0} {
                dict set tried [$inst getName] 1
                continue
            }
            dict set used [[lindex $best_tap 0] getName] 1
            lappend moves [list $pin $current $inst]
            $pin disconnect
            $pin connect [lindex $best_tap 0]
        }
        if {[llength $moves] == 0} {
            break
        }
        estimate_parasitics -placement
        lassign [clk_spread] earliest latest spread
        puts [format "trial tune %d: target %.1f ps, %d units moved, %.1f to %.1f ps, spread %.1f ps" \
            $round $target [llength $moves] $earliest $latest $spread]
        if {$spread > $best + 0.5} {
            foreach move [lreverse $moves] {
                lassign $move pin net inst
                $pin disconnect
                $pin connect $net
                dict set tried [$inst getName] 1
            }
            estimate_parasitics -placement
            puts "trial tune $round: undone"
            continue
        }
        set best $spread
    }
}

# Hooks that gate_copies.sh places in the tree stage
proc trial_before_tree {} {
    switch -- $::trial(clocking) {
        stock {}
        copies {
            copy_clock_gates $::trial(group) $::trial(master)
        }
        stand_ins {
            copy_clock_gates $::trial(group) $::trial(master)
            stand_in_gates
        }
        no_gates {
            ungate_registers 0
        }
        leaf_gates {
            ungate_registers 1
        }
        default {
            error "trial: unknown clocking $::trial(clocking)"
        }
    }
}

proc trial_after_tree {} {
    switch -- $::trial(clocking) {
        stand_ins {
            hang_stand_ins 1
        }
        leaf_gates {
            regate_leaves
        }
    }
}

proc trial_balance {} {
    if {$::trial(tune)} {
        tune_units 40 10 6.0 40.0 $::trial(tune_leaves)
    }
    if {$::trial(balance)} {
        balance_clock clk 8
    }
}

proc trial_report {} {
    estimate_parasitics -placement
    lassign [clk_spread] earliest latest spread
    set arrivals {}
    foreach pin [all_registers -clock clk -clock_pins] {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    set arrivals [lsort -real $arrivals]
    set gates 0
    set buffers 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            incr gates
        } elseif {[string match BUF* $master]} {
            set net [[$inst findITerm Y] getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                incr buffers
            }
        }
    }
    # Each gate's clock arrival, and its delay to the mean of its registers
    set gate_arrivals {}
    set gate_delays {}
    foreach gate [clk_gates] {
        if {![is_leaf_unit $gate]} {
            continue
        }
        set arrival [late_arrival [$gate findITerm CLK]]
        lappend gate_arrivals $arrival
        lappend gate_delays [expr {[lindex [unit_range $gate] 2] - $arrival}]
    }
    if {[llength $gate_arrivals] > 0} {
        set gate_arrivals [lsort -real $gate_arrivals]
        set gate_delays [lsort -real $gate_delays]
        puts [format "trial %s: %d gates that drive registers only, clock arrival %.1f to %.1f ps, delay to their registers %.1f to %.1f ps" \
            $::trial(name) [llength $gate_arrivals] [lindex $gate_arrivals 0] [lindex $gate_arrivals end] \
            [lindex $gate_delays 0] [lindex $gate_delays end]]
    }
    write_db $::env(TRIAL_DB)
    puts [format "trial %s: clk latency at slow %.1f to %.1f ps, spread %.1f ps; late arrival median %.1f ps; %d clock gates, %d clock buffers; setup WNS %.1f ps" \
        $::trial(name) $earliest $latest $spread [lindex $arrivals [expr {[llength $arrivals] / 2}]] $gates $buffers \
        [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]]
}
