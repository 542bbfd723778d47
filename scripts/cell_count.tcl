# Placed cell count by class

proc fail {message} {
    puts "cell_count: FAIL, $message"
    exit 1
}

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set db_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/6_final.odb"}]
if {![file exists $db_file]} {
    fail "no $db_file"
}
read_db $db_file
set block [ord::get_db_block]
puts "cell_count: $db_file"
set cell_limit 39400

# Apply a deliberate fault when asked, to show that the check fails
if {[info exists ::env(CHECK_PATCH)]} {
    puts "cell_count: applying $::env(CHECK_PATCH)"
    source $::env(CHECK_PATCH)
}

# Walk the clock trees from the clock ports
# Buffers and inverters driven by a clock net belong to the tree, the load
# cells of the tree builder included. The walk goes on through clock gates.
set tree_cells {}
set nets {}
foreach port {clk cfg_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "no clock port $port"
    }
    lappend nets [$bterm getNet]
}
while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach sink [$net getITerms] {
        set inst [$sink getInst]
        if {![$sink isInputSignal] || [dict exists $tree_cells [$inst getId]]} {
            continue
        }
        set master_name [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV|HB\d|ICG)} $master_name]} {
            continue
        }
        dict set tree_cells [$inst getId] 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
}

# Note the nets of the block ports
set port_nets {}
foreach bterm [$block getBTerms] {
    if {[$bterm getNet] ne "NULL"} {
        dict set port_nets [[$bterm getNet] getId] [$bterm getIoType]
    }
}

# Sort the cells
# Only standard cells with a signal pin count, as in the sign-off's figure
# placed_cells, so fill, taps and macros are left out and tie cells are kept.
set classes {
    logic flops "clock gates" "clock tree buffers" "hold buffers" "port buffers"
    "repair buffers" "spare gates" "tie cells" others
}
set counts [dict create]
foreach class $classes {
    dict set counts $class 0
}
set left_out [dict create]
set total 0
set area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set type [$master getType]
    if {![info exists counted($master_name)]} {
        set counted($master_name) 0
        if {[string match CORE* $type]} {
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    set counted($master_name) 1
                    break
                }
            }
        }
    }
    if {!$counted($master_name)} {
        dict incr left_out $type
        continue
    }

    set name [$inst getName]
    set leaf [lindex [split $name /] end]
    if {[string match CORE_TIE* $type]} {
        set class "tie cells"
    } elseif {[string match spare_* $name]} {
        set class "spare gates"
    } elseif {[regexp {^(hold|eco_hold|scan_hold)\d+$} $leaf]} {
        set class "hold buffers"
    } elseif {[string match ICG* $master_name]} {
        set class "clock gates"
    } elseif {[$master findMTerm CLK] ne "NULL"} {
        set class flops
    } elseif {[dict exists $tree_cells [$inst getId]]} {
        set class "clock tree buffers"
    } elseif {$type ne "CORE"} {
        set class others
    } elseif {[regexp {^(BUF|HB\d)} $master_name]} {
        # Synthesis names its own buffers _N_, as it names every gate. A port
        # buffer keeps its name when hold repair puts a buffer between it and
        # its port.
        set class "repair buffers"
        if {[regexp {^_\d+_$} $leaf]} {
            set class logic
        } elseif {[regexp {^(input|output|scan_en_input)\d+$} $leaf]} {
            set class "port buffers"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![dict exists $port_nets [$net getId]]} {
                continue
            }
            set direction [dict get $port_nets [$net getId]]
            if {([$iterm isInputSignal] && $direction eq "INPUT") || ([$iterm isOutputSignal] && $direction eq "OUTPUT")} {
                set class "port buffers"
            }
        }
    } else {
        set class logic
    }
    dict incr counts $class
    incr total
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
if {$total == 0} {
    fail "no standard cells in $db_file"
}
set area [expr {$area / pow([$block getDbUnitsPerMicron], 2)}]

# Report the classes and the total
set skipped {}
foreach type [lsort [dict keys $left_out]] {
    lappend skipped "[dict get $left_out $type] $type"
}
puts "cell_count: left out [join $skipped {, }] instances"
puts "cell_count: placed cells by class"
foreach class $classes {
    puts [format "   %6d  %s" [dict get $counts $class] $class]
}
puts [format "   %6d  total, %.1f um2" $total $area]

# Judge the total
if {$total > $cell_limit} {
    fail "$total placed cells, above $cell_limit"
}
puts "cell_count: PASS, $total placed cells, at most $cell_limit"
