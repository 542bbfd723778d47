# Scan chain order and scan link hold

proc scan_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

# The net behind a port's input buffer, or the port's own net
proc port_inner_net {bterm} {
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    return $net
}

# The input pin that feeds an output port: its buffer's input, or nothing
proc port_feed_pin {bterm} {
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return [[$iterm getInst] findITerm A]
        }
    }
    return ""
}

# Order flops along vertical stripes, north and south in turn
proc snake_sort {items stripe} {
    set keyed {}
    foreach item $items {
        lassign $item x y
        set column [expr {int($x / $stripe)}]
        set height [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $height $item]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

# Stitch the scan chains again, by clock leaf and then by placement
# Flops on one leaf share their clock arrival, so a link between them needs
# no hold delay for skew. Leaves follow one another along a snake over their
# centroids, and the flops of a leaf along a snake of their own.
proc restitch_scan_chains {} {
    set block [ord::get_db_block]

    # Group the scan flops by clock and leaf
    set groups {}
    foreach inst [$block getInsts] {
        if {![scan_flop $inst]} {
            continue
        }
        set leaf [[$inst findITerm CLK] getNet]
        set clock [expr {[gate_root_port $leaf] eq "cfg_clk" ? "cfg_clk" : "clk"}]
        lassign [$inst getLocation] x y
        dict lappend groups $clock [list [$leaf getName] $x $y $inst]
    }

    # Order each clock's flops
    set orders {}
    foreach clock {clk cfg_clk} {
        set leaves {}
        foreach entry [dict get $groups $clock] {
            dict lappend leaves [lindex $entry 0] [lrange $entry 1 3]
        }
        set centroids {}
        dict for {leaf flops} $leaves {
            set sum_x 0.0
            set sum_y 0.0
            foreach flop $flops {
                set sum_x [expr {$sum_x + [lindex $flop 0]}]
                set sum_y [expr {$sum_y + [lindex $flop 1]}]
            }
            set count [llength $flops]
            lappend centroids [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $leaf]
        }
        set order {}
        foreach centroid [snake_sort $centroids 20000] {
            foreach flop [snake_sort [dict get $leaves [lindex $centroid 2]] 5000] {
                lappend order [lindex $flop 2]
            }
        }
        dict set orders $clock $order
    }

    # Cut the clk flops into eight chains of equal length, within one flop
    set chains {}
    set core [dict get $orders clk]
    set count [llength $core]
    for {set chain 0} {$chain < 8} {incr chain} {
        lappend chains [lrange $core [expr {$chain * $count / 8}] [expr {($chain + 1) * $count / 8 - 1}]]
    }
    lappend chains [dict get $orders cfg_clk]

    # Find each chain's head net and tail pin before any link is cut
    set ends {}
    for {set chain 0} {$chain < 9} {incr chain} {
        set head [port_inner_net [$block findBTerm "scan_in\[$chain\]"]]
        set tail [port_feed_pin [$block findBTerm "scan_out\[$chain\]"]]
        if {$tail eq ""} {
            error "scan: no buffer feeds scan_out\[$chain\]"
        }
        lappend ends [list $head $tail]
    }

    # Cut every link
    foreach inst [$block getInsts] {
        if {[scan_flop $inst]} {
            [$inst findITerm SI] disconnect
        }
    }
    foreach end $ends {
        [lindex $end 1] disconnect
    }

    # Link the flops in their new order
    set chain 0
    foreach flops $chains {
        lassign [lindex $ends $chain] source tail
        foreach inst $flops {
            [$inst findITerm SI] connect $source
            set output [$inst findITerm QN]
            set source [$output getNet]
            if {$source eq "NULL"} {
                set source [odb::dbNet_create $block "[$inst getName]_scan"]
                $output connect $source
            }
        }
        $tail connect $source
        puts "scan: chain $chain, [llength $flops] flops"
        incr chain
    }

    # Remove the buffers and nets that served the old links alone
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach net [$block getNets] {
            if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]] > 0} {
                continue
            }
            set loads 0
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                } elseif {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$loads > 0} {
                continue
            }
            if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]] && ![$driver isDoNotTouch]} {
                odb::dbInst_destroy $driver
                incr removed
                set again 1
            }
            odb::dbNet_destroy $net
        }
    }
    puts "scan: $removed buffers of the old links removed"
}

# The port at the root of a clock net, through buffers and clock gates
proc gate_root_port {net} {
    while {1} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            set bterms [$net getBTerms]
            return [expr {[llength $bterms] > 0 ? [[lindex $bterms 0] getName] : ""}]
        }
        set net [[clock_input [$driver getInst]] getNet]
    }
}

# Scan input pins under a hold slack, worst corner first
proc scan_link_misses {margin} {
    set misses {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![scan_flop $inst]} {
            continue
        }
        set pin [get_pins "[$inst getName]/SI"]
        set slack [expr {[get_property $pin slack_min] * 1.0}]
        if {$slack < $margin} {
            lappend misses [list $pin $slack]
        }
    }
    return $misses
}

# Repair scan link hold on the scan input alone
# The delay cells go on the SI pin, so the flop's functional fanout keeps its
# timing. Each round adds one delay cell for each 20 ps missing (an HB4xp67
# adds about 20 ps at the fast corner) and times the links again. The kit's
# hold cells serve here only: at the slow corner an HB4xp67 takes 118 ps,
# which a functional or port path cannot spare, while shift runs at 10 ns.
proc repair_scan_links {margin cell estimate} {
    unset_dont_use [get_lib_cells */$cell]
    set added 0
    for {set round 1} {$round <= 4} {incr round} {
        set misses [scan_link_misses $margin]
        puts [format "scan links: round %d, %d scan inputs under %.1f ps" $round [llength $misses] $margin]
        if {[llength $misses] == 0} {
            break
        }
        foreach miss $misses {
            lassign $miss pin slack
            set iterm [sta::sta_to_db_pin $pin]
            set box [$iterm getBBox]
            set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
            set count [expr {max(1, int(ceil(($margin - $slack) / 20.0)))}]
            for {set i 0} {$i < $count} {incr i} {
                insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins [list $pin] \
                    -location $location -buffer_name scan_hold -net_name scan_hold_net
                incr added
            }
        }
        estimate_parasitics $estimate
    }
    set_dont_use [get_lib_cells */$cell]
    puts "scan links: $added delay cells on scan inputs"
}

# Give back to the stem the scan inputs that a shared hold buffer feeds
# A hold buffer that repair puts on a flop's output can feed both the
# functional loads and the next scan input. Such scan inputs go back to the
# buffer's own input, and repair_scan_links then delays them alone.
proc unshare_hold_buffers {} {
    set block [ord::get_db_block]
    set moved 0
    foreach inst [$block getInsts] {
        if {![regexp {^hold\d+$} [lindex [split [$inst getName] /] end]]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        set scan_inputs {}
        set functional 0
        foreach iterm [$output getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[scan_flop [$iterm getInst]] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend scan_inputs $iterm
            } else {
                incr functional
            }
        }
        if {$functional == 0 || [llength $scan_inputs] == 0} {
            continue
        }
        set stem [[$inst findITerm A] getNet]
        foreach iterm $scan_inputs {
            $iterm disconnect
            $iterm connect $stem
            incr moved
        }
    }
    puts "scan links: $moved scan inputs taken off shared hold buffers"
    return $moved
}
