# Pin map, supply straps and scan chains of the routed block

proc fail {message} {
    puts "pin_map: FAIL, $message"
    exit 1
}

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set db_file $flow_dir/6_final.odb
if {![file exists $db_file]} {
    fail "no $db_file"
}
read_db $db_file
set block [ord::get_db_block]
set die [$block getDieArea]
puts "pin_map: $db_file, die [ord::dbu_to_microns [$die xMax]] x [ord::dbu_to_microns [$die yMax]] um"

# Collect the signal pins by group
# A group is a bus or a single port. Each pin is placed by its edge and its
# distance along that edge, west to east or south to north.
set groups {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    if {![regexp {^(\w+)(\[(\d+)\])?$} $name -> group -> index]} {
        fail "cannot read the port name $name"
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] != 1} {
        fail "$name has [llength $boxes] pin shapes"
    }
    set box [lindex $boxes 0]
    if {[$box xMin] == [$die xMin]} {
        set edge west
        set along [expr {([$box yMin] + [$box yMax]) / 2}]
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
        set along [expr {([$box yMin] + [$box yMax]) / 2}]
    } elseif {[$box yMax] == [$die yMax]} {
        set edge north
        set along [expr {([$box xMin] + [$box xMax]) / 2}]
    } elseif {[$box yMin] == [$die yMin]} {
        set edge south
        set along [expr {([$box xMin] + [$box xMax]) / 2}]
    } else {
        fail "$name is on no die edge"
    }
    set size [format "%gx%g" [ord::dbu_to_microns [$box getDX]] [ord::dbu_to_microns [$box getDY]]]
    dict lappend groups $group [list [expr {$index eq "" ? -1 : $index}] $edge [[$box getTechLayer] getName] $along $size]
}

# Describe each group
set rows {}
foreach {group pins} $groups {
    set edges [lsort -unique [lmap pin $pins {lindex $pin 1}]]
    set layers [lsort -unique [lmap pin $pins {lindex $pin 2}]]
    set sizes [lsort -unique [lmap pin $pins {lindex $pin 4}]]
    if {[llength $edges] != 1} {
        fail "$group is spread over the edges $edges"
    }
    set placed [lsort -integer -index 3 $pins]
    set first [lindex $placed 0]
    set last [lindex $placed end]
    set count [llength $pins]
    if {$count > 1} {
        set steps {}
        for {set i 1} {$i < $count} {incr i} {
            lappend steps [expr {[lindex $placed $i 3] - [lindex $placed $i-1 3]}]
        }
        set pitch [format "%.3f to %.3f" [ord::dbu_to_microns [tcl::mathfunc::min {*}$steps]] \
            [ord::dbu_to_microns [tcl::mathfunc::max {*}$steps]]]
        # Check that the bits run in one direction along the edge
        set indices [lmap pin $placed {lindex $pin 0}]
        set start [expr {[lindex $edges 0] in {west east} ? "south" : "west"}]
        if {$indices eq [lsort -integer -increasing $indices]} {
            set order "\[0\] $start"
        } elseif {$indices eq [lsort -integer -decreasing $indices]} {
            set order "\[[expr {$count - 1}]\] $start"
        } else {
            set order mixed
        }
    } else {
        set pitch -
        set order -
    }
    lappend rows [list $group [lindex $edges 0] [join $layers ,] $count \
        [format %.3f [ord::dbu_to_microns [lindex $first 3]]] [format %.3f [ord::dbu_to_microns [lindex $last 3]]] \
        $pitch $order [join $sizes ,]]
}

# Print the groups edge by edge, in their order along each edge
set rows [lsort -command {apply {{a b} {
    set rank {west 0 north 1 east 2 south 3}
    set by_edge [expr {[dict get $rank [lindex $a 1]] - [dict get $rank [lindex $b 1]]}]
    if {$by_edge != 0} {
        return $by_edge
    }
    return [expr {[lindex $a 4] < [lindex $b 4] ? -1 : 1}]
}}} $rows]
puts ""
puts "Signal pins (positions in um from the south-west die corner, along the edge)"
set format "%-14s %-6s %-6s %5s %10s %10s %16s %-10s %s"
puts [format $format group edge layer pins first last "pitch um" order "pin um"]
foreach row $rows {
    puts [format $format {*}$row]
}

# Describe the supply straps, which are the block's supply pins
puts ""
puts "Supply pins"
puts [format "%-4s %-6s %6s %-9s %9s %12s %10s %16s" net layer straps direction "width um" "first um" "pitch um" "span um"]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        continue
    }
    set by_layer {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict lappend by_layer [[$box getTechLayer] getName] $box
        }
    }
    dict for {layer boxes} $by_layer {
        set vertical [expr {[[lindex $boxes 0] getDY] > [[lindex $boxes 0] getDX]}]
        set centres {}
        set widths {}
        set spans {}
        foreach box $boxes {
            if {$vertical} {
                lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend widths [$box getDX]
                lappend spans [list [$box yMin] [$box yMax]]
            } else {
                lappend centres [expr {([$box yMin] + [$box yMax]) / 2}]
                lappend widths [$box getDY]
                lappend spans [list [$box xMin] [$box xMax]]
            }
        }
        set centres [lsort -integer $centres]
        set steps [lsort -unique -integer [lmap a [lrange $centres 0 end-1] b [lrange $centres 1 end] {expr {$b - $a}}]]
        set pitch [join [lmap step $steps {ord::dbu_to_microns $step}] ,]
        set width [join [lsort -unique [lmap w $widths {ord::dbu_to_microns $w}]] ,]
        set span [join [lsort -unique [lmap s $spans {format "%g to %g" [ord::dbu_to_microns [lindex $s 0]] [ord::dbu_to_microns [lindex $s 1]]}]] ,]
        puts [format "%-4s %-6s %6d %-9s %9s %12s %10s %16s" [$bterm getName] $layer [llength $boxes] \
            [expr {$vertical ? "vertical" : "horizontal"}] $width [format %.3f [ord::dbu_to_microns [lindex $centres 0]]] $pitch $span]
    }
}

# Trace the scan chains
# A chain runs from scan_in[n] through the SI pin of each flop to scan_out[n].
# Buffers and inverters that hold repair put on the way are followed, up to
# 32 in a row (run closure_hold has 9 between two flops of chain 1).
proc single_path_cell {inst} {
    set inputs 0
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm isInputSignal]} {
            incr inputs
        } elseif {[$iterm isOutputSignal]} {
            incr outputs
        }
    }
    return [expr {$inputs == 1 && $outputs == 1 && [$inst findITerm CLK] eq "NULL"}]
}

proc next_flops {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found $inst
        } elseif {$depth < 32 && [single_path_cell $inst]} {
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    lappend found {*}[next_flops [$other getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return $found
}

proc reaches_port {net port depth} {
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {$depth < 32 && [$iterm isInputSignal] && [single_path_cell [$iterm getInst]]} {
            foreach other [[$iterm getInst] getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL" &&
                    [reaches_port [$other getNet] $port [expr {$depth + 1}]]} {
                    return 1
                }
            }
        }
    }
    return 0
}

# Return the port that drives a clock net, through buffers and clock gates
proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0} {
            return [[lindex $bterms 0] getName]
        }
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                set clock_pin [$driver findITerm CLK]
                if {$clock_pin ne "NULL"} {
                    set next [$clock_pin getNet]
                } else {
                    foreach other [$driver getITerms] {
                        if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
                            set next [$other getNet]
                        }
                    }
                }
            }
        }
        if {$next eq "" || $next eq "NULL"} {
            return ?
        }
        set net $next
    }
    return ?
}

puts ""
puts "Scan chains"
puts [format "%-5s %-12s %-12s %-8s %6s %18s  %s" chain input output clock flops "x span um" "first flop -> last flop"]
set chain 0
while {[set scan_in [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
    set scan_out "scan_out\[$chain\]"
    set net [$scan_in getNet]
    set flops {}
    set clocks {}
    while {1} {
        set next [lsort -unique [next_flops $net 0]]
        if {[llength $next] == 0} {
            break
        }
        if {[llength $next] > 1} {
            fail "chain $chain branches after [llength $flops] flops"
        }
        set flop [lindex $next 0]
        if {[lsearch -exact $flops $flop] >= 0} {
            fail "chain $chain loops at [$flop getName]"
        }
        lappend flops $flop
        dict set clocks [clock_port [[$flop findITerm CLK] getNet]] 1
        set output [$flop findITerm QN]
        if {$output eq "NULL"} {
            set output [$flop findITerm Q]
        }
        set net [$output getNet]
        if {$net eq "NULL"} {
            fail "chain $chain stops at [$flop getName], whose output has no net"
        }
    }
    if {[llength $flops] == 0} {
        fail "chain $chain reaches no flop from scan_in\[$chain\]"
    }
    if {![reaches_port $net $scan_out 0]} {
        fail "chain $chain ends at [[lindex $flops end] getName], which does not drive $scan_out"
    }
    set xs [lmap flop $flops {ord::dbu_to_microns [lindex [$flop getLocation] 0]}]
    puts [format "%-5d %-12s %-12s %-8s %6d %18s  %s -> %s" $chain "scan_in\[$chain\]" $scan_out \
        [join [dict keys $clocks] ,] [llength $flops] \
        [format "%.1f to %.1f" [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]] \
        [string map {\\ {}} [[lindex $flops 0] getName]] [string map {\\ {}} [[lindex $flops end] getName]]]
    incr chain
}
if {$chain == 0} {
    fail "no scan_in ports"
}
puts ""
puts "pin_map: done"
