# Timing view check

set step $::env(VIEW_CHECK_STEP)
set work_dir $::env(VIEW_CHECK_DIR)
set views_dir $::env(VIEWS_DIR)
set design gyeongju_pme
set chip view_check_chip
set block_instance u_pme
set flop DFFHQNx1_ASAP7_75t_R
file mkdir $work_dir

# Units that abut the block, with the block clock and ports of each
set units {
    spreading     clk     {grid_in_*}
    interpolation clk     {pot_out_*}
    fabric        cfg_clk {cfg_*}
}

# Leave the reset pins without a unit register
# Both are asynchronous and bounded inside the block by set_max_delay, which
# no Liberty arc can hold, so they are not compared.
set asynchronous {rst_n cfg_rst_n}

proc read_text {path} {
    if {![file exists $path]} {
        error "view_check: $path is missing"
    }
    set source [open $path]
    set text [read $source]
    close $source
    return $text
}

proc write_text {path text} {
    set target [open $path w]
    puts -nonewline $target $text
    close $target
}

# Match a port name against an SDC pattern, with brackets taken literally
proc port_matches {pattern name} {
    return [string match [string map {[ \\[ ] \\]} $pattern] $name]
}

# Unit of a port, or an empty string for a port that no unit drives
proc port_unit {name} {
    global units asynchronous clocks
    if {$name in $asynchronous || [dict exists $clocks $name]} {
        return ""
    }
    foreach {unit clock patterns} $units {
        foreach pattern $patterns {
            if {[port_matches $pattern $name]} {
                return $unit
            }
        }
    }
    return ""
}

proc unit_clock {name} {
    global units
    foreach {unit clock patterns} $units {
        if {$unit eq $name} {
            return $clock
        }
    }
}

proc register_name {unit port} {
    return ${unit}_[string map {[ _ ] ""} $port]
}

# Read the clocks, budgets and reference registers of the hand-off SDC
set handoff [read_text $views_dir/$design.func.sdc]
set clocks {}
set base_lines {}
set budgets {}
set references {}
foreach line [split $handoff "\n"] {
    if {[regexp {^create_clock -name (\S+) -period (\S+) \[get_ports (\S+)\]$} $line -> name period port]} {
        dict set clocks $port [list $name $period]
    }
    if {[regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock|set_timing_derate|set_case_analysis)\M} $line]} {
        lappend base_lines $line
    }
    if {[regexp {^set_(input|output)_delay -clock (\S+) -reference_pin \[get_pins \{([^\}]+)\}\] -(max|min) (\S+) \[get_ports (\{[^\}]*\}|[^\s\]]+)\]$} \
            $line -> direction clock pin side delay patterns]} {
        dict set references $clock $pin
        foreach pattern [string trim $patterns "{}"] {
            lappend budgets [list $pattern $direction $side $delay]
        }
    }
}
foreach {unit clock patterns} $units {
    if {![dict exists $references $clock]} {
        error "view_check: the hand-off SDC gives $clock no reference register"
    }
}

# Budget of one port, as in the hand-off SDC
proc port_budget {port direction side} {
    global budgets
    set found {}
    foreach budget $budgets {
        lassign $budget pattern budget_direction budget_side delay
        if {$budget_direction eq $direction && $budget_side eq $side && [port_matches $pattern $port]} {
            set found $delay
        }
    }
    if {$found eq ""} {
        error "view_check: the hand-off SDC has no $side $direction delay for $port"
    }
    return $found
}

# Read the libraries of one corner
proc read_corner {corner} {
    set libraries [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
    foreach library $libraries {
        read_liberty $library
    }
    puts "view_check: read the $corner libraries"
}

# Worst setup and hold slack of every unit port
# An input is judged at its unit register's output and an output at the unit
# register's input, so both views are judged at the same pins.
proc port_slacks {ports} {
    set slacks {}

    # Report one port's paths when asked
    if {[info exists ::env(VIEW_CHECK_PORT)]} {
        set port $::env(VIEW_CHECK_PORT)
        set unit [port_unit $port]
        if {[dict get $ports $port] eq "input"} {
            report_checks -from [get_cells [register_name $unit $port]] -path_delay min_max -format full_clock_expanded -fields {slew cap}
        } else {
            report_checks -to [get_cells [register_name $unit $port]] -path_delay min_max -format full_clock_expanded -fields {slew cap}
        }
    }
    foreach {port direction} $ports {
        set unit [port_unit $port]
        if {$unit eq ""} {
            continue
        }
        set pin [get_pins [register_name $unit $port]/[expr {$direction eq "input" ? "QN" : "D"}]]
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        dict set slacks $port [list \
            [expr {abs($setup) > 1e20 ? "none" : $setup}] \
            [expr {abs($hold) > 1e20 ? "none" : $hold}]]
    }
    return $slacks
}

# Time the chip with the block flat, from its netlist and parasitics
if {$step eq "flat"} {
    set corner $::env(VIEW_CHECK_CORNER)
    read_corner $corner

    # List the block ports by bit, from the netlist's declarations
    set ports {}
    set buses {}
    set netlist [read_text $views_dir/$design.v]
    set header [string range $netlist 0 [string first "\n wire " $netlist]]
    foreach {-> direction range name} [regexp -all -inline {\n\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $header] {
        if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
            dict set buses $name [list $high $low]
            for {set bit $low} {$bit <= $high} {incr bit} {
                dict set ports $name\[$bit\] $direction
            }
        } else {
            dict set buses $name {}
            dict set ports $name $direction
        }
    }
    puts "view_check: $design has [dict size $ports] port bits"

    # Write the chip netlist around the model
    # Each unit port gets a register of its unit, clocked by the unit's own
    # launch or capture clock. The other ports are chip ports.
    set chip_ports {}
    set declarations {}
    set unit_clocks {}
    set registers {}
    set moved {}
    dict for {port direction} $ports {
        set unit [port_unit $port]
        if {$unit eq ""} {
            continue
        }
        set role [expr {$direction eq "input" ? "launch" : "capture"}]
        if {"${unit}_${role}_clk" ni $unit_clocks} {
            lappend unit_clocks ${unit}_${role}_clk
        }
        set register [register_name $unit $port]
        set data [expr {$direction eq "input" ? ".QN($port)" : ".D($port)"}]
        lappend registers "  $flop $register (.CLK(${unit}_${role}_clk), $data);"

        # Move the port's node of the block parasitics to the register pin
        set node [expr {$direction eq "input" ? "$register:QN" : "$register:D"}]
        set side [expr {$direction eq "input" ? "I" : "O"}]
        lappend moved "*P $port $side" "*I $node [expr {$direction eq "input" ? "O" : "I"}]" \
            "\n$port $side" "" " $port " " $node " " $port\n" " $node\n"
    }
    set unit_buses {}
    dict for {bus bits} $buses {
        set range [expr {[llength $bits] ? "\[[join $bits :]\] " : ""}]
        set first [expr {[llength $bits] ? "$bus\[[lindex $bits 1]\]" : $bus}]
        set direction [dict get $ports $first]
        if {[port_unit $first] eq ""} {
            lappend chip_ports $bus
            lappend declarations "  $direction $range$bus;"
        } else {
            lappend unit_buses $bus
            lappend declarations "  wire $range$bus;"
        }
    }
    foreach clock $unit_clocks {
        lappend chip_ports $clock
        lappend declarations "  input $clock;"
    }
    set connections {}
    dict for {bus bits} $buses {
        lappend connections ".$bus\($bus\)"
    }
    set chip_netlist "// View check chip\nmodule $chip ([join $chip_ports {, }]);\n"
    append chip_netlist [join $declarations "\n"] "\n\n"
    append chip_netlist "  $design $block_instance ([join $connections {, }]);\n\n"
    append chip_netlist [join $registers "\n"] "\nendmodule\n"
    write_text $work_dir/$chip.v $chip_netlist
    puts "view_check: wrote $work_dir/$chip.v with [llength $registers] unit registers"

    # Write the same chip with the block's own netlist in place of the model
    # The unit ports become wires, so the block's port nets join the registers.
    set body_start [string first ");\n" $netlist]
    set body [string range $netlist $body_start+3 end]
    foreach bus $unit_buses {
        regsub -line "^(\\s*)(input|output)(\\s+(\\\[\\d+:\\d+\\\]\\s+)?$bus\\s*;)" $body {\1wire\3} body
    }
    set flat_netlist "// View check chip, block flat\nmodule $chip ([join $chip_ports {, }]);\n"
    foreach clock $unit_clocks {
        append flat_netlist " input $clock;\n"
    }
    append flat_netlist [string range $body 0 [string last "endmodule" $body]-1]
    append flat_netlist [join $registers "\n"] "\nendmodule\n"
    write_text $work_dir/${chip}_flat.v $flat_netlist
    unset netlist body flat_netlist

    # Write the block parasitics for the flat chip
    # Each unit port's node becomes its register pin, and the port list loses
    # the unit ports. Longer keys go first, so that no port name cuts another.
    set parasitics [read_text $views_dir/$design.spef]
    set ports_start [string first "\n*PORTS\n" $parasitics]
    if {$ports_start < 0} {
        error "view_check: $views_dir/$design.spef has no port list"
    }
    set keys {}
    foreach {key value} $moved {
        lappend keys [list $key $value [string length $key]]
    }
    set map {}
    foreach entry [lsort -integer -decreasing -index 2 $keys] {
        lappend map [lindex $entry 0] [lindex $entry 1]
    }
    write_text $work_dir/${chip}_flat.spef \
        "[string range $parasitics 0 $ports_start][string map $map [string range $parasitics $ports_start+1 end]]"
    unset parasitics

    # Write the block's clocks, derates and mode for the chip
    write_text $work_dir/$chip.sdc "# View check chip constraints (ps, fF)\n\n[join $base_lines "\n"]\n"

    # Time the chip with the block flat
    read_verilog $work_dir/${chip}_flat.v
    link_design $chip
    read_spef $work_dir/${chip}_flat.spef
    read_sdc $work_dir/$chip.sdc
    puts "view_check: linked $chip with $design flat and its parasitics"

    # Update the timing first, since reading an arrival before any search
    # crashes sta
    report_worst_slack -max
    report_worst_slack -min

    # Clock each unit at the reference register's arrival, moved by the budget
    # Launch clocks arrive late by the input delay, and capture clocks early by
    # the output delay, exactly as the hand-off SDC counts them.
    set lines {}
    foreach {unit clock patterns} $units {
        set reference [get_pins [dict get $references $clock]]
        set early [get_property $reference arrival_min_rise]
        set late [get_property $reference arrival_max_rise]
        set period [lindex [dict get $clocks $clock] 1]
        dict for {port direction} $ports {
            if {[port_unit $port] ne $unit} {
                continue
            }
            if {$direction eq "input"} {
                set role launch
                set source_early [expr {$early + [port_budget $port input min]}]
                set source_late [expr {$late + [port_budget $port input max]}]
            } else {
                set role capture
                set source_early [expr {$early - [port_budget $port output max]}]
                set source_late [expr {$late - [port_budget $port output min]}]
            }
            set latency($unit,$role) [list $source_early $source_late]
        }
        foreach role {launch capture} {
            if {[info exists latency($unit,$role)]} {
                lappend lines "create_clock -name ${unit}_$role -period $period \[get_ports ${unit}_${role}_clk\]"
                lassign $latency($unit,$role) source_early source_late
                lappend lines [format "set_clock_latency -source -early %.2f \[get_clocks %s\]" $source_early ${unit}_$role]
                lappend lines [format "set_clock_latency -source -late %.2f \[get_clocks %s\]" $source_late ${unit}_$role]
            }
        }
        puts [format "view_check: %s counts from %s at %.1f to %.1f ps" $unit [get_full_name $reference] $early $late]
    }
    foreach line $base_lines {
        if {[regexp {^set_clock_uncertainty\M} $line]} {
            lappend lines $line
        }
    }
    write_text $work_dir/units_$corner.sdc "# View check unit clocks at $corner (ps)\n\n[join $lines "\n"]\n"
    read_sdc $work_dir/units_$corner.sdc

    set slacks [port_slacks $ports]
    write_text $work_dir/flat_$corner.txt [list ports $ports slacks $slacks]
    puts "view_check: timed [dict size $slacks] unit ports flat at $corner"
    exit
}

# Time the chip with the block's LEF and Liberty model
if {$step eq "model"} {
    set corner $::env(VIEW_CHECK_CORNER)
    set model $::env(VIEW_LIBERTY)
    set flat [read_text $work_dir/flat_$corner.txt]
    set ports [dict get $flat ports]
    set failures {}

    # Read the abstract beside the kit's cells
    set platform $::env(PLATFORM_DIR)
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
    set abstract [expr {[info exists ::env(VIEW_LEF)] ? $::env(VIEW_LEF) : "$views_dir/$design.lef"}]
    read_lef $abstract
    set master [[ord::get_db] findMaster $design]
    set tech [[ord::get_db] getTech]
    set dbu [$tech getDbUnitsPerMicron]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    puts [format "view_check: LEF %s is %.2f x %.2f um, class %s" $design $width $height [$master getType]]

    # Check the supply pins
    # Both supplies must be pins on the top obstructed layer, so that the chip
    # grid on M8 reaches them.
    set top_layer $::env(MAX_ROUTING_LAYER)
    set signal_layers {}
    set supplies {}
    set pin_boxes {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set kind [$mterm getSigType]
        set layers {}
        set lefts {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [[$box getTechLayer] getName]
                lappend layers $layer
                lappend lefts [expr {double([$box xMin]) / $dbu}]
                lappend pin_boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name $kind]
            }
        }
        set layers [lsort -unique $layers]
        if {$kind in {POWER GROUND}} {
            set lefts [lsort -real $lefts]
            set pitch [expr {[llength $lefts] > 1 ? [lindex $lefts 1] - [lindex $lefts 0] : 0}]
            puts [format "view_check: %s (%s) has %d shapes on %s, at x = %.3f um and every %.2f um" \
                $name $kind [llength $lefts] [join $layers] [lindex $lefts 0] $pitch]
            if {$layers ne $top_layer} {
                lappend failures "supply pin $name is on [join $layers], not only on $top_layer"
            }
            dict set supplies $kind $name
        } else {
            foreach layer $layers {
                dict incr signal_layers $layer
            }
        }
    }
    if {![dict exists $supplies POWER] || ![dict exists $supplies GROUND]} {
        lappend failures "the LEF lacks a power or a ground pin"
        dict set supplies POWER VDD
        dict set supplies GROUND VSS
    }
    puts "view_check: signal pins by layer: $signal_layers"

    # Check the obstructions layer by layer
    # Every routing layer up to the top one must be obstructed, except over its
    # pins (signal pins with one track of clearance), and the layers above it
    # left free.
    set top_level [[$tech findLayer $top_layer] getRoutingLevel]
    set width_dbu [$master getWidth]
    set height_dbu [$master getHeight]
    set area [expr {double($width_dbu) * $height_dbu}]
    set covered {}
    foreach box [$master getObstructions] {
        set name [[$box getTechLayer] getName]
        dict incr covered $name [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
        foreach pin_box $pin_boxes {
            lassign $pin_box pin_layer x0 y0 x1 y1 pin_name
            if {$pin_layer eq $name && [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                lappend failures "an obstruction on $name covers pin $pin_name"
            }
        }
    }
    set open {}
    foreach pin_box $pin_boxes {
        lassign $pin_box name x0 y0 x1 y1 pin_name kind
        set margin [expr {$kind in {POWER GROUND} ? 0 : [[$tech findLayer $name] getPitch]}]
        set x0 [expr {max($x0 - $margin, 0)}]
        set y0 [expr {max($y0 - $margin, 0)}]
        set x1 [expr {min($x1 + $margin, $width_dbu)}]
        set y1 [expr {min($y1 + $margin, $height_dbu)}]
        dict incr open $name [expr {($x1 - $x0) * ($y1 - $y0)}]
    }
    set coverage {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING"} {
            continue
        }
        set name [$layer getName]
        set share [expr {[dict exists $covered $name] ? 100.0 * [dict get $covered $name] / $area : 0.0}]
        set opening [expr {[dict exists $open $name] ? 100.0 * [dict get $open $name] / $area : 0.0}]
        lappend coverage [format "%s %.1f%%" $name $share]
        if {[$layer getRoutingLevel] <= $top_level && abs($share + $opening - 100.0) > 0.01} {
            lappend failures [format "%s is %.2f%% obstructed and %.2f%% open over pins, not the whole outline" $name $share $opening]
        }
        if {[$layer getRoutingLevel] > $top_level && $share > 0.0} {
            lappend failures "$name is obstructed, and it belongs to the chip grid"
        }
        if {[$layer getRoutingLevel] > $top_level && [dict exists $signal_layers $name]} {
            lappend failures "a signal pin lies on $name"
        }
    }
    puts "view_check: obstructed share of the outline: [join $coverage {, }]"

    # Read the model and link the chip to the abstract
    read_corner $corner
    read_liberty $model
    read_verilog $work_dir/$chip.v
    link_design $chip
    set cell [lindex [get_lib_cells */$design] 0]
    puts "view_check: linked $chip to $design from $model"

    # Check that the netlist, the LEF and the model have the same ports
    set lef_ports {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            lappend lef_ports [$mterm getName]
        }
    }
    set model_ports {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        set members [expr {[$port is_bus] ? [$port member_iterator] : ""}]
        if {$members eq ""} {
            lappend model_ports [$port name]
            continue
        }
        while {[$members has_next]} {
            lappend model_ports [[$members next] name]
        }
        $members finish
    }
    $iterator finish
    set model_ports [lsearch -all -inline -not -exact $model_ports [dict get $supplies POWER]]
    set model_ports [lsearch -all -inline -not -exact $model_ports [dict get $supplies GROUND]]
    set netlist_ports [dict keys $ports]
    foreach name $netlist_ports {
        if {$name ni $lef_ports} {
            lappend failures "port $name of the netlist is not a pin of the LEF"
        }
        if {$name ni $model_ports} {
            lappend failures "port $name of the netlist is not a pin of the Liberty model"
        }
    }
    foreach name [concat $lef_ports $model_ports] {
        if {![dict exists $ports $name]} {
            lappend failures "pin $name of the views is not a port of the netlist"
        }
    }

    # Check the arcs that each unit port needs
    # An input needs setup and hold against its unit's block clock, and an
    # output a clock-to-output arc from it.
    # Clock tree path arcs have no from pin and are passed over.
    set arcs {}
    foreach arc_set [$cell timing_arc_sets] {
        set from [$arc_set from]
        if {$from ne "NULL"} {
            dict lappend arcs [[$arc_set to] name] [list [$from name] [$arc_set role]]
        }
    }
    set checked 0
    dict for {port direction} $ports {
        set unit [port_unit $port]
        if {$unit eq ""} {
            continue
        }
        set clock [unit_clock $unit]
        set needed [expr {$direction eq "input" ? {setup hold} : {{Reg Clk to Q}}}]
        set found [expr {[dict exists $arcs $port] ? [dict get $arcs $port] : {}}]
        foreach role $needed {
            incr checked
            if {[list $clock $role] ni $found} {
                lappend failures "$port has no $role arc from $clock in the model (arc missing)"
            }
        }
    }
    puts "view_check: looked for $checked arcs on the unit ports"

    # Time the chip as the flat run did
    read_sdc $work_dir/$chip.sdc
    read_sdc $work_dir/units_$corner.sdc
    set slacks [port_slacks $ports]
    write_text $work_dir/model_$corner.txt [list slacks $slacks failures $failures]
    puts "view_check: timed [dict size $slacks] unit ports on the model at $corner"
    exit
}

# Compare the two views at each corner
if {$step eq "report"} {
    set bound $::env(VIEW_CHECK_BOUND)
    set failures {}
    set rows {}
    foreach corner {slow fast} {
        set flat [read_text $work_dir/flat_$corner.txt]
        set model [read_text $work_dir/model_$corner.txt]
        foreach failure [dict get $model failures] {
            lappend failures "$corner: $failure"
        }
        set ports [dict get $flat ports]
        foreach {unit clock patterns} $units {
            foreach check {setup hold} index {0 1} {
                set worst_flat {}
                set worst_model {}
                set largest 0.0
                set largest_port ""
                dict for {port values} [dict get $flat slacks] {
                    if {[port_unit $port] ne $unit} {
                        continue
                    }
                    set flat_slack [lindex $values $index]
                    set model_slack [lindex [dict get [dict get $model slacks] $port] $index]
                    if {$flat_slack eq "none"} {
                        lappend failures "$corner: $port has no $check path in the flat view"
                        continue
                    }
                    if {$model_slack eq "none"} {
                        lappend failures "$corner: $port has no $check path through the model (arc missing)"
                        continue
                    }
                    set difference [expr {$model_slack - $flat_slack}]
                    if {abs($difference) > abs($largest)} {
                        set largest $difference
                        set largest_port $port
                    }
                    if {$worst_flat eq "" || $flat_slack < $worst_flat} {
                        set worst_flat $flat_slack
                    }
                    if {$worst_model eq "" || $model_slack < $worst_model} {
                        set worst_model $model_slack
                    }
                }
                if {$worst_flat eq ""} {
                    lappend failures "$corner: $unit has no $check slack to compare"
                    continue
                }
                set difference [expr {$worst_model - $worst_flat}]
                lappend rows [list $unit $corner $check $worst_flat $worst_model $difference $largest $largest_port]
                if {abs($difference) > $bound} {
                    lappend failures [format "%s: %s %s worst slack differs by %.1f ps" $corner $unit $check $difference]
                }
                if {abs($largest) > $bound} {
                    lappend failures [format "%s: %s %s slack differs by %.1f ps" $corner $largest_port $check $largest]
                }
            }
        }
    }

    # Print the table
    puts [format "%-14s %-6s %-6s %9s %9s %8s %9s  %s" unit corner check flat model diff "port max" "at port"]
    foreach row $rows {
        lassign $row unit corner check flat model difference largest port
        puts [format "%-14s %-6s %-6s %9.1f %9.1f %8.1f %9.1f  %s" $unit $corner $check $flat $model $difference $largest $port]
    }
    puts "view_check: slack in ps, diff is model less flat, bound $bound ps"
    foreach failure $failures {
        puts "FAIL: $failure"
    }
    if {[llength $failures]} {
        puts "view_check: FAIL, [llength $failures] findings"
        exit 1
    }
    puts "view_check: PASS"
    exit
}

error "view_check: unknown step $step"
