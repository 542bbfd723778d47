# Clock tree synthesis

proc report_slack {label} {
    set setup [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]
    set tns [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene slow] max] * 1e12}]
    set hold_slow [expr {[sta::worst_slack_scene [sta::find_scene slow] min] * 1e12}]
    set hold_fast [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e12}]
    puts [format "cts: %-12s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS slow %7.1f ps  fast %7.1f ps" \
        $label $setup $tns $hold_slow $hold_fast]
}

# Return the net at the top of a chain of buffers, or nothing when the chain
# passes a clock gate
proc tree_root {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return $net
        }
        if {![string match BUF* [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
}

# Return the flops that a net reaches through combinational cells, forward
# from an input or backward from an output
proc port_flops {net direction {depth 0}} {
    set flops {}
    foreach iterm [$net getITerms] {
        if {($direction eq "forward" && ![$iterm isInputSignal]) ||
            ($direction eq "backward" && ![$iterm isOutputSignal])} {
            continue
        }
        set inst [$iterm getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
            lappend flops $inst
            continue
        }
        if {$depth >= 12 || [[$inst getMaster] isBlock]} {
            continue
        }
        foreach other [$inst getITerms] {
            set other_net [$other getNet]
            if {$other_net eq "NULL" || [[$other getMTerm] getSigType] ne "SIGNAL"} {
                continue
            }
            if {($direction eq "forward" && [$other isOutputSignal]) ||
                ($direction eq "backward" && [$other isInputSignal])} {
                lappend flops {*}[port_flops $other_net $direction [expr {$depth + 1}]]
            }
        }
    }
    return $flops
}

# Return the root net of a clock net, through buffers and clock gates
proc clock_root {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return $net
        }
        set master [[$driver getMaster] getName]
        if {[string match BUF* $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            return ""
        }
    }
}

proc clock_arrival {inst} {
    return [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}

source [file dirname [info script]]/clock_balance.tcl
source [file dirname [info script]]/scan_links.tcl

# Read both corners
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach library $::env(SLOW_LIBS) {
    read_liberty -corner slow $library
}
foreach library $::env(FAST_LIBS) {
    read_liberty -corner fast $library
}

# Read the placed design
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# The tree is routed on M5 and above, where the wire has 19 ohm/um. The
# platform's clock estimate of 51 ohm/um would make the tree builder add
# buffers that the routed tree does not need.
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# Detach the SRAM clock pins
# Left on the net, the SRAMs get a macro tree of their own that is balanced
# apart from the registers, and every channel path then needs hold buffers.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    set root [$pin getNet]
    lappend sram_pins [list $pin $root]
    $pin disconnect
}
puts "cts: detached [llength $sram_pins] SRAM clock pins"

# Build the trees
# LVT buffers keep the insertion delay, and with it the OCV share of every
# path, at about two thirds of the RVT figure.
puts "cts: building the clock trees"
clock_tree_synthesis \
    -sink_clustering_enable \
    -repair_clock_nets \
    -dont_use_dummy_load \
    -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Collect the leaf nets of the register trees
# A leaf of the clock gates' own tree clocks no register and arrives a
# register tree's depth earlier, so it is left out: an SRAM hung there came
# about 150 ps early in run release_1_2_2_first, and the balance then moved the
# gates' root buffer down the register tree.
set leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    set drives_register 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" &&
            ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set drives_register 1
        }
    }
    if {$drives_register} {
        lappend leaves [list $inst $net]
    }
}
puts "cts: [llength $leaves] leaf nets"

# Hang each SRAM on the nearest leaf of the free-running tree it came from
foreach entry $sram_pins {
    lassign $entry pin root
    set source [tree_root $root]
    if {$source eq ""} {
        error "cts: [[$pin getInst] getName] is clocked behind a clock gate"
    }
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 1e12
    foreach leaf $leaves {
        lassign $leaf inst net
        if {[tree_root $net] ne $source} {
            continue
        }
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no register leaf of [$root getName] for [[$pin getInst] getName]"
    }
    $pin connect $best
    puts [format "cts: %s/clk on %s, %.1f um from its driver" \
        [[$pin getInst] getName] [$best getName] [expr {$best_distance / 1000.0}]]
}

# Buffer every clock wire longer than 40 um
# The gated trees of the lane registers spread over up to 100 um, and their
# unbuffered leaf wires reached 86 ps of clock-pin slew at the typical corner,
# above the 60 ps allowed.
repair_clock_nets -max_wire_length 40

# Upsize the driver of a leaf whose clock pins lie far from it
# A gated tree's last branch point can sit 30 um from its few registers, and
# such leaves reached 78 ps of clock-pin slew at the typical corner in run
# closure_first. A buffer among those pins, as Release 1.1 placed it, added a
# stage and left its registers 30 to 45 ps late, so the driver takes the
# largest size instead and the leaf keeps its depth.
set upsized 0
foreach net [$block getNets] {
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            lappend sinks $iterm
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $sinks] == 0} {
        continue
    }
    lassign [$driver getLocation] driver_x driver_y
    set far 0
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        set far [expr {max($far, abs($x - $driver_x) + abs($y - $driver_y))}]
    }
    if {$far > [ord::microns_to_dbu 20.0]} {
        $driver swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
        incr upsized
    }
}
puts "cts: $upsized leaf drivers with far clock pins upsized"

# Balance the gated trees with the free-running tree
# The tree builder hangs each clock gate on the macro tree and delays the
# register tree to match, but a gated tree's own depth still left its
# registers up to 150 ps after the free-running ones in Release 1.1. Each
# gate, each late or early branch and each SRAM clock pin moves to a tap of
# its own tree whose arrival makes up the difference, and single register
# clock pins move to a nearby leaf that arrives on time.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
balance_clock clk 8
global_connect

# Legalize the tree buffers
detailed_placement

# Read the constraints again against the built tree
# Port budgets then count from the mean arrival of the registers' clock.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# Move the port registers that the tree clocks far from the others
# The port budgets count from the mean clock arrival of the registers at the
# ports, and each must lie within 5% of the period of it. A scan chain can end
# on a flop whose leaf also carries an SRAM clock pin, which came 66 ps late
# in run route_fence. Such a flop moves to the nearest ungated leaf, within
# 80 um, whose arrival is within 15 ps of the mean.
set port_registers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk cfg_clk scan_en}} {
        continue
    }
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]
    foreach inst [port_flops $net $direction] {
        set clock_net [[$inst findITerm CLK] getNet]
        if {$clock_net ne "NULL" && ![string match ICG* [[$inst getMaster] getName]] &&
            [clock_root $clock_net] eq [[$block findBTerm clk] getNet]} {
            dict set port_registers [$inst getName] $inst
        }
    }
}
set arrivals {}
dict for {name inst} $port_registers {
    lappend arrivals [clock_arrival $inst]
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / max([llength $arrivals], 1)}]
puts [format "cts: %d clk port registers, mean clock arrival %.1f ps" [dict size $port_registers] $mean]
set leaves {}
foreach net [$block getNets] {
    if {![string match clknet_leaf_* [$net getName]] || [tree_root $net] ne [[$block findBTerm clk] getNet]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend leaves [list $net [clock_arrival [$iterm getInst]] [$iterm getInst]]
            break
        }
    }
}
set moved 0
dict for {name inst} $port_registers {
    set arrival [clock_arrival $inst]
    if {abs($arrival - $mean) <= 25.0} {
        continue
    }
    if {[tree_root [[$inst findITerm CLK] getNet]] ne [[$block findBTerm clk] getNet]} {
        puts [format "cts: %s at %.1f ps is behind a clock gate, left" $name $arrival]
        continue
    }
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 80000
    foreach leaf $leaves {
        lassign $leaf net leaf_arrival sink
        lassign [$sink getLocation] sink_x sink_y
        set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        if {abs($leaf_arrival - $mean) <= 15.0 && $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        puts [format "cts: %s at %.1f ps has no leaf near the mean within 80 um" $name $arrival]
        continue
    }
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $best
    incr moved
    puts [format "cts: %s moved from %.1f ps to %s, %.1f um away" $name $arrival [$best getName] [expr {$best_distance / 1000.0}]]
}
if {$moved > 0} {
    estimate_parasitics -placement
}

# Stitch the scan chains again on the built tree
restitch_scan_chains
global_connect
estimate_parasitics -placement

# Free the scan enable so that shift paths get hold repair. Its setup is
# left out, since the enable only settles between shift and capture and
# shift runs at 10 ns.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement
report_slack "constrained"

# Repair setup, then hold at both corners
repair_design -verbose
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns 100 -verbose

# Repair scan links on their scan inputs first, so that the general hold
# repair finds only functional endpoints to mend
set hold_margin $::env(CTS_HOLD_MARGIN)
repair_scan_links $hold_margin HB4xp67_ASAP7_75t_R -placement
repair_timing -hold -hold_margin $hold_margin -verbose
while {[unshare_hold_buffers] > 0} {
    estimate_parasitics -placement
}
repair_scan_links $hold_margin HB4xp67_ASAP7_75t_R -placement

# Place the repair buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_slack "repaired"

# Report
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# Save
write_db $::env(OUTPUT_DB)
puts "cts: wrote $::env(OUTPUT_DB)"
