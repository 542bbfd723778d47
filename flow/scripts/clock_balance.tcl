# Clock tree balance

# The driving instance of a net, or nothing for a port
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The input pin of a clock buffer or gate
proc clock_input {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return [$inst findITerm CLK]
    }
    return [$inst findITerm A]
}

proc is_clock_cell {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match BUF* $master] || [string match ICG* $master]}]
}

proc late_arrival {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [get_property $pin arrival_max_rise]
}

# The sequential clock pins under a clock cell's output, through buffers but
# not through further clock gates
proc cone_sinks {inst} {
    set sinks {}
    set net [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet]
    if {$net eq "NULL"} {
        return {}
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        if {[string match BUF* [[$load getMaster] getName]]} {
            lappend sinks {*}[cone_sinks $load]
        } elseif {![string match ICG* [[$load getMaster] getName]]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# Clock cells in a cell's cone, itself included
proc cone_cells {inst} {
    set cells [list $inst]
    set net [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet]
    if {$net eq "NULL"} {
        return $cells
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_clock_cell [$iterm getInst]]} {
            lappend cells {*}[cone_cells [$iterm getInst]]
        }
    }
    return $cells
}

# The nearest clock gate above a net, or "free"
proc gate_above {net} {
    while {1} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return free
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[clock_input $inst] getNet]
    }
}

# Every clock cell of the clock that enters at a port
proc clock_cells {port_name} {
    set block [ord::get_db_block]
    set cells {}
    set nets [list [[$block findBTerm $port_name] getNet]]
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [is_clock_cell [$iterm getInst]] &&
                    [clock_input [$iterm getInst]] eq $iterm} {
                    set inst [$iterm getInst]
                    lappend cells $inst
                    set out [output_net $inst]
                    if {$out ne "NULL"} {
                        lappend next $out
                    }
                }
            }
        }
        set nets $next
    }
    return $cells
}

proc output_net {inst} {
    return [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet]
}

# Move the input of each late or early part of the tree to a tap whose
# arrival makes up the difference
proc balance_round {port_name target tolerance max_distance max_sink_distance label} {
    set block [ord::get_db_block]
    set cells [clock_cells $port_name]

    # Arrival and domain of every tap
    set taps {}
    foreach inst $cells {
        set net [output_net $inst]
        if {$net eq "NULL"} {
            continue
        }
        set driver [net_driver $net]
        lassign [$inst getLocation] x y
        lappend taps [list $net [late_arrival $driver] $x $y [gate_above $net] $inst]
    }

    # Units: clock gates, buffers that drive only sequential pins, macro pins
    set units {}
    foreach inst $cells {
        set net [output_net $inst]
        if {$net eq "NULL"} {
            continue
        }
        set pure 1
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [is_clock_cell [$iterm getInst]]} {
                set pure 0
            }
        }
        lappend units [list [clock_input $inst] [cone_sinks $inst] [cone_cells $inst]]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
                lappend units [list $iterm [list $iterm] {}]
            }
        }
    }

    # Keep the units off the target, largest first. Only cells outside their
    # cones serve as taps, so that no move closes a loop.
    set off {}
    foreach unit $units {
        lassign $unit input sinks cone
        if {[llength $sinks] == 0} {
            continue
        }
        set sum 0.0
        foreach sink $sinks {
            set sum [expr {$sum + [late_arrival $sink]}]
        }
        set mean [expr {$sum / [llength $sinks]}]
        if {abs($mean - $target) > $tolerance} {
            lappend off [list {*}$unit [llength $sinks]]
        }
    }
    set units [lsort -integer -decreasing -index 3 $off]
    set moving {}
    foreach unit $units {
        foreach inst [lindex $unit 2] {
            dict set moving $inst 1
        }
    }
    set done {}

    set moved 0
    set worst 0.0
    foreach unit $units {
        lassign $unit input sinks cone
        if {[dict exists $done [$input getInst]]} {
            continue
        }
        set sum 0.0
        foreach sink $sinks {
            set sum [expr {$sum + [late_arrival $sink]}]
        }
        set mean [expr {$sum / [llength $sinks]}]
        set error [expr {$mean - $target}]
        set worst [expr {max($worst, abs($error))}]
        if {abs($error) <= $tolerance} {
            continue
        }
        set input_net [$input getNet]
        if {[net_driver $input_net] eq ""} {
            continue
        }
        set current [late_arrival [net_driver $input_net]]
        set required [expr {$current - $error}]
        set domain [gate_above $input_net]
        lassign [[$input getInst] getLocation] unit_x unit_y
        set best ""
        set best_cost 1e9
        foreach tap $taps {
            lassign $tap net arrival x y tap_domain tap_inst
            if {$tap_domain ne $domain || [dict exists $moving $tap_inst]} {
                continue
            }
            set distance [expr {(abs($x - $unit_x) + abs($y - $unit_y)) / 1000.0}]
            if {$distance > $max_distance} {
                continue
            }
            set cost [expr {abs($arrival - $required) + 0.2 * $distance}]
            if {$cost < $best_cost} {
                set best $tap
                set best_cost $cost
            }
        }
        if {$best eq "" || [lindex $best 0] eq $input_net} {
            continue
        }
        set gain [expr {abs($current - $required) - abs([lindex $best 1] - $required)}]
        if {$gain < 5.0 || abs([lindex $best 1] - $required) > abs($error) / 2.0} {
            continue
        }
        lappend ::balance_moves [list $input $input_net]
        $input disconnect
        $input connect [lindex $best 0]
        foreach inst $cone {
            dict set done $inst 1
        }
        incr moved
        puts [format "balance %s: %s mean %.1f, input %.1f to %.1f on %s" $label \
            [[$input getInst] getName] $mean $current [lindex $best 1] [[lindex $best 0] getName]]
    }

    # Move single register clock pins to a nearby leaf of their own domain
    # whose pins arrive near the target
    estimate_parasitics -placement
    set leaves {}
    foreach inst [clock_cells $port_name] {
        set net [output_net $inst]
        if {$net eq "NULL"} {
            continue
        }
        set sum 0.0
        set count 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![is_clock_cell [$iterm getInst]] && ![[[$iterm getInst] getMaster] isBlock]} {
                set sum [expr {$sum + [late_arrival $iterm]}]
                incr count
            }
        }
        if {$count > 0} {
            lassign [$inst getLocation] x y
            lappend leaves [list $net [expr {$sum / $count}] $x $y [gate_above $net]]
        }
    }
    set pins_moved 0
    set added {}
    foreach pin [all_registers -clock clk -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {abs($arrival - $target) <= $tolerance} {
            continue
        }
        set net [$iterm getNet]
        set domain [gate_above $net]
        lassign [[$iterm getInst] getLocation] pin_x pin_y
        set best ""
        set best_distance 1e9
        foreach leaf $leaves {
            lassign $leaf leaf_net leaf_arrival x y leaf_domain
            if {$leaf_domain ne $domain || abs($leaf_arrival - $target) > $tolerance / 2.0} {
                continue
            }
            if {[dict exists $added $leaf_net] && [dict get $added $leaf_net] >= 3} {
                continue
            }
            set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0}]
            if {$distance < $best_distance && $distance <= $max_sink_distance} {
                set best $leaf_net
                set best_distance $distance
            }
        }
        if {$best eq "" || $best eq $net} {
            continue
        }
        lappend ::balance_moves [list $iterm $net]
        $iterm disconnect
        $iterm connect $best
        dict incr added $best
        incr pins_moved
    }
    puts "balance $label: $pins_moved register clock pins moved to other leaves"

    puts [format "balance %s: worst unit off the target by %.1f ps, %d units moved" $label $worst $moved]
    return $moved
}

# Spread of the clock's sequential pins at the slow corner
proc arrival_spread {clock_name label} {
    set arrivals {}
    foreach pin [all_registers -clock $clock_name -clock_pins] {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    set arrivals [lsort -real $arrivals]
    set count [llength $arrivals]
    set median [lindex $arrivals [expr {$count / 2}]]
    puts [format "balance %s: %d pins, late arrival %.1f to %.1f ps, median %.1f" $label $count \
        [lindex $arrivals 0] [lindex $arrivals end] $median]
    return [list [lindex $arrivals 0] [lindex $arrivals end] $median]
}

# Remove the clock buffers left without loads
proc remove_idle_clock_buffers {} {
    set block [ord::get_db_block]
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$block getInsts] {
            if {![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            set net [[$inst findITerm Y] getNet]
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
                continue
            }
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            if {$loads == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
                incr removed
                set again 1
            }
        }
    }
    return $removed
}

# Undo the moves since a mark
proc undo_moves {mark} {
    foreach move [lreverse [lrange $::balance_moves $mark end]] {
        lassign $move iterm net
        $iterm disconnect
        $iterm connect $net
    }
    set ::balance_moves [lrange $::balance_moves 0 [expr {$mark - 1}]]
}

# Balance the clock in rounds, and undo a round that widens the spread
# The spread is judged as the clock report judges it, the latest arrival
# against the earliest with the early derate (0.95 against 1.05).
proc balance_clock {port_name rounds} {
    set ::balance_moves {}
    lassign [arrival_spread $port_name start] low high median
    set best [expr {$high - 0.95 / 1.05 * $low}]
    for {set round 1} {$round <= $rounds} {incr round} {
        set mark [llength $::balance_moves]
        balance_round $port_name $median 8.0 40.0 15.0 $round
        estimate_parasitics -placement
        lassign [arrival_spread $port_name "round $round"] low high
        set spread [expr {$high - 0.95 / 1.05 * $low}]
        if {$spread > $best} {
            undo_moves $mark
            estimate_parasitics -placement
            puts [format "balance round %d: undone, spread %.1f ps against %.1f ps" $round $spread $best]
            break
        }
        set best $spread
    }
    puts "balance: [remove_idle_clock_buffers] clock buffers left without loads removed"
    estimate_parasitics -placement
    arrival_spread $port_name balanced
}
