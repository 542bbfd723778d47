# Floorplan and scan check

source flow/scripts/common.tcl

set failures 0
proc check {condition message} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "pass: $message"
    } else {
        puts "FAIL: $message"
        incr ::failures
    }
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc near {value target tolerance} {
    return [expr {abs($value - $target) <= $tolerance}]
}

# Load the design and its constraints
# Any message while the constraints are read, such as an object that matches
# nothing, counts as a failure.
puts "check_floorplan: $::env(CHECK_DB)"
read_db $flow_dir/$::env(CHECK_DB)
read_timing_libraries
utl::redirectStringBegin
set sdc_error [catch {read_sdc $::env(SDC_FILE)} sdc_result]
set sdc_messages [utl::redirectStringEnd]
puts $sdc_messages
check {!$sdc_error && ![regexp {WARNING|ERROR} $sdc_messages]} "constraints read without a message"
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
if {[info exists ::env(CHECK_PATCH)]} {
    puts "applying $::env(CHECK_PATCH)"
    source $::env(CHECK_PATCH)
}

# Outline
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
puts [format "core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]
check [near [expr {$core_width / $core_height}] 2.0 0.005] "core aspect ratio 2:1"
check [near [expr {$die_width / $die_height}] 2.0 0.005] "die aspect ratio 2:1"

# Utilization of the scan-inserted netlist
# Measure it before timing repair adds buffers, on the scan stage's database.
set netlist_db [odb::dbDatabase_create]
odb::read_db $netlist_db $flow_dir/4_scan.odb
set netlist_area 0.0
foreach inst [[[$netlist_db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP}} {
        continue
    }
    set netlist_area [expr {$netlist_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $netlist_area / ($core_width * $core_height)}]
check [near $utilization $::env(CORE_UTILIZATION) 2.0] [format "utilization %.1f%% of the scan-inserted netlist and macros" $utilization]

set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "info: %.1f%% of the core is taken after placement, taps and repair included" \
    [expr {100.0 * $placed_area / ($core_width * $core_height)}]]

# Macro field
# Expected west-to-east column and orientation of each macro. The pins of an
# unflipped fakeram are on its west edge.
set expected {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {[regexp {^u_channel_(\d)/u_bank_(\d)/u_ram$} $name -> channel local]} {
        set stack [expr {(4 * $channel + $local) / 2}]
        set column [expr {$stack < 2 ? $stack : $stack + 1}]
        set pins [expr {$stack % 2 == 0 ? "east" : "west"}]
    } elseif {$name eq "u_table/u_ram"} {
        set column 2
        set pins east
    } else {
        check 0 "macro $name is one of the planned nine"
        continue
    }
    dict set expected $name [list $column $pins $inst]
}
check {[dict size $expected] == 9} "nine macros"

set halo [expr {$::env(MACRO_HALO) - 0.001}]
set columns {}
dict for {name item} $expected {
    lassign $item column pins inst
    set box [$inst getBBox]
    check {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]} "$name inside the core"
    check {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "$name fixed"
    set clock_box [[$inst findITerm clk] getBBox]
    set pin_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
    set pin_side [expr {$pin_x > ([$box xMin] + [$box xMax]) / 2 ? "east" : "west"}]
    check {$pin_side eq $pins} "$name has its pins on the $pins edge ([$inst getOrient])"
    dict lappend columns $column [list [$box xMin] [$box xMax] [$box yMin] $name]
}

# Stacks are flush south and ordered west to east
set previous_east -1
set bottoms {}
foreach column [lsort -integer [dict keys $columns]] {
    set macros [lsort -integer -index 2 [dict get $columns $column]]
    lassign [lindex $macros 0] west east bottom name
    check {$bottom == [$core yMin]} "column $column ($name) flush with the south core edge"
    foreach macro $macros {
        check {[lindex $macro 0] == $west} "[lindex $macro 3] aligned in column $column"
    }
    check {$west >= $previous_east} "column $column east of column [expr {$column - 1}]"
    lappend bottoms [list $column $west $east]
    set previous_east $east
}

# Each pin edge faces a channel
foreach {left right} {0 1 2 3 3 4} {
    set west_column [lindex $bottoms $left]
    set east_column [lindex $bottoms $right]
    set width [microns [expr {[lindex $east_column 1] - [lindex $west_column 2]}]]
    check {$width >= $::env(CHANNEL_MIN_WIDTH)} [format "channel between columns %d and %d is %.2f um wide" $left $right $width]
}

# Lane feed fences
# Each feed sits in an exclusive region along the field's edge on its lane's
# side, west for lane 0 and east for lane 1, and every cell of the feed that
# synthesis made is inside it.
set field_west [lindex [lindex $bottoms 0] 1]
set field_east [lindex [lindex $bottoms end] 2]
set edge_gap [expr {round(($::env(MACRO_HALO) + 1.0) * [$block getDbUnitsPerMicron])}]
foreach lane {0 1} {
    set region [$block findRegion feed_$lane]
    if {$region eq "NULL"} {
        check 0 "feed $lane has a fence"
        continue
    }
    check {[$region getRegionType] eq "EXCLUSIVE"} "feed $lane fence is exclusive"
    set box [lindex [$region getBoundaries] 0]
    if {$lane == 0} {
        check {[$box xMax] <= $field_west && $field_west - [$box xMax] <= $edge_gap} \
            [format "feed 0 fence ends %.2f um west of the field" [microns [expr {$field_west - [$box xMax]}]]]
    } else {
        check {[$box xMin] >= $field_east && [$box xMin] - $field_east <= $edge_gap} \
            [format "feed 1 fence starts %.2f um east of the field" [microns [expr {[$box xMin] - $field_east}]]]
    }
    set members 0
    set outside 0
    foreach inst [$block getInsts] {
        if {![string match "u_feed_$lane/_*" [$inst getName]] && ![string match "u_feed_$lane/*DFF*" [$inst getName]]} {
            continue
        }
        incr members
        # Judge the cell's centre, since a global placement is not yet legal
        set cell [$inst getBBox]
        set centre_x [expr {([$cell xMin] + [$cell xMax]) / 2}]
        set centre_y [expr {([$cell yMin] + [$cell yMax]) / 2}]
        if {[$inst getGroup] eq "NULL" || ([$inst getPlacementStatus] ne "NONE" &&
            ($centre_x < [$box xMin] || $centre_x > [$box xMax] || $centre_y < [$box yMin] || $centre_y > [$box yMax]))} {
            incr outside
        }
    }
    check {$members > 0 && $outside == 0} "feed $lane cells in their fence ($outside of $members outside it)"
}

# Keep-outs
set intruders 0
foreach row [$block getRows] {
    set row_box [$row getBBox]
    dict for {name item} $expected {
        set box [[lindex $item 2] getBBox]
        set keepout [expr {round($halo * [$block getDbUnitsPerMicron])}]
        if {[$row_box xMax] > [$box xMin] - $keepout && [$row_box xMin] < [$box xMax] + $keepout &&
            [$row_box yMax] > [$box yMin] - $keepout && [$row_box yMin] < [$box yMax] + $keepout} {
            incr intruders
        }
    }
}
check {$intruders == 0} "no row inside a macro keep-out ($intruders found)"

# Pin edges
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    switch -glob $name {
        grid_in_* {set edge west}
        pot_out_* {set edge east}
        default {set edge north}
    }
    set box [$bterm getBBox]
    switch $edge {
        west {set on_edge [expr {[$box xMin] == [$die xMin]}]}
        east {set on_edge [expr {[$box xMax] == [$die xMax]}]}
        north {set on_edge [expr {[$box yMax] == [$die yMax]}]}
    }
    if {!$on_edge} {
        lappend misplaced "$name (not $edge)"
    }
}
check {[llength $misplaced] == 0} "every pin on its edge [lrange $misplaced 0 4]"

# Routing layers
set tech [ord::get_db_tech]
set top_level [[$tech findLayer M7] getRoutingLevel]
check {$::env(MAX_ROUTING_LAYER) eq "M7"} "top routing layer $::env(MAX_ROUTING_LAYER) is M7"
set bottom_layer [$tech findLayer $::env(MIN_ROUTING_LAYER)]
check {$bottom_layer ne "NULL" && [$bottom_layer getRoutingLevel] >= 1 && [$bottom_layer getRoutingLevel] <= $top_level} \
    "bottom routing layer $::env(MIN_ROUTING_LAYER) is within M1 to M7"
set high_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                set layer [$wire getTechLayer]
            } elseif {[$wire getTechVia] ne "NULL"} {
                set layer [[$wire getTechVia] getTopLayer]
            } else {
                set layer [[$wire getBlockVia] getTopLayer]
            }
            if {[$layer getRoutingLevel] > $top_level} {
                incr high_shapes
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                incr high_shapes
            }
        }
    }
}
check {$high_shapes == 0} "nothing drawn above M7 ($high_shapes shapes)"

# Scan chains
# Follow each chain from its scan_in port through the SI and QN pins of the
# scan flops to its scan_out port, passing through the buffers and inverters
# that placement inserted.
proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc chain_loads {net {depth 0}} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend loads $inst
        } elseif {[is_repeater $inst] && $depth < 20} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend loads {*}[chain_loads [$output getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return $loads
}

proc reaches_port {net bterm {depth 0}} {
    if {[lsearch [$net getBTerms] $bterm] >= 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_repeater $inst] && $depth < 20} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" &&
                    [reaches_port [$output getNet] $bterm [expr {$depth + 1}]]} {
                    return 1
                }
            }
        }
    }
    return 0
}

set clock_flops {}
foreach clock {clk cfg_clk} {
    foreach register [all_registers -clock $clock -edge_triggered] {
        dict set clock_flops [[sta::sta_to_db_inst $register] getName] $clock
    }
}

set chain_lengths {}
set chained 0
for {set chain 0} {$chain < 9} {incr chain} {
    set expected_clock [expr {$chain < 8 ? "clk" : "cfg_clk"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set length 0
    set wrong_clock 0
    set last ""
    while {$net ne "NULL" && $length <= [llength [$block getInsts]]} {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
            break
        }
        set last [lindex $loads 0]
        if {![dict exists $clock_flops [$last getName]] || [dict get $clock_flops [$last getName]] ne $expected_clock} {
            incr wrong_clock
        }
        incr length
        set net [[$last findITerm QN] getNet]
    }
    set ends_at_port [expr {$last ne "" && $net ne "NULL" && [reaches_port $net $scan_out]}]
    check {$ends_at_port && $length > 0} "chain $chain runs from scan_in to scan_out ($length flops)"
    check {$wrong_clock == 0} "chain $chain holds only $expected_clock flops"
    check {$last eq "" || ![is_synchronizer_first_stage [$last getName]]} "chain $chain does not end on a synchronizer first stage"
    lappend chain_lengths $length
    incr chained $length
}
set core_lengths [lrange $chain_lengths 0 7]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
check {$spread <= 1} "chains 0 to 7 balanced within one flop ($core_lengths)"

set plain_flops 0
set scan_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr scan_flops
    } elseif {[string match DFF* $master] && ![is_synchronizer_first_stage [$inst getName]]} {
        incr plain_flops
    }
}
check {$plain_flops == 0} "every flop but the synchronizer first stages is a scan flop ($plain_flops plain)"
check {$chained == $scan_flops} "every scan flop is on a chain ($chained of $scan_flops)"

# Constraints cover every endpoint
set setup_report [file join $flow_dir check_setup.rpt]
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $setup_report
set report_file [open $setup_report]
set setup_text [string trim [read $report_file]]
close $report_file
if {$setup_text ne ""} {
    puts $setup_text
}
check {$setup_text eq ""} "check_setup finds no unconstrained endpoint, missing clock or loop"

# Legal placement
# A globally placed database is legalized in memory first, so that only the
# macros, taps and the placer's result are judged.
if {[info exists ::env(CHECK_LEGALIZE)] && $::env(CHECK_LEGALIZE)} {
    detailed_placement
}
set placement_error [catch {check_placement -verbose} placement_message]
check {!$placement_error} "check_placement $placement_message"

# Supplies
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr floating
        }
    }
}
check {$floating == 0} "every supply pin connected ($floating not)"
foreach net {VDD VSS} {
    set grid_error [catch {check_power_grid -net $net} grid_message]
    check {!$grid_error} "check_power_grid $net $grid_message"
}

puts "check_floorplan: $failures failures"
if {$failures > 0} {
    exit 1
}
