# Clock tree report

proc fail {message} {
    puts "clock_report: FAIL, $message"
    exit 1
}

# Run a report and return its text
proc report_text {args} {
    sta::redirect_string_begin
    {*}$args
    return [sta::redirect_string_end]
}

set corners {slow fast}
set clocks {clk cfg_clk}

# Read both corners
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners {*}$corners
foreach library $::env(SLOW_LIBS) {
    read_liberty -corner slow $library
}
foreach library $::env(FAST_LIBS) {
    read_liberty -corner fast $library
}

# Read the routed design and its parasitics
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set spef(slow) $::env(SLOW_SPEF)
set spef(fast) $::env(FAST_SPEF)
# Leave the parasitics unnamed, so that each set takes its corner's name. In
# this OpenSTA release a set read with -name is not used for its corner's
# delays, which left the wires out of every latency.
foreach corner $corners {
    if {![file exists $spef($corner)]} {
        fail "no parasitics for corner $corner ($spef($corner))"
    }
    read_spef -corner $corner $spef($corner)
    puts "clock_report: read $spef($corner) for corner $corner"
}

# Check that each corner is annotated
foreach corner $corners {
    sta::redirect_string_begin
    report_parasitic_annotation -name $corner
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
        fail "no annotation report for corner $corner"
    }
    puts "clock_report: corner $corner has $unannotated unannotated drivers"
}

# Apply a deliberate fault when asked, to show that the check fails
if {[info exists ::env(CHECK_PATCH)]} {
    puts "clock_report: applying $::env(CHECK_PATCH)"
    source $::env(CHECK_PATCH)
}

# Measure each clock at each corner
set rows {}
foreach clock $clocks {
    if {[llength [get_clocks -quiet $clock]] == 0} {
        fail "clock $clock is not defined"
    }
    foreach corner $corners {
        set latency [report_text report_clock_latency -clocks $clock -scenes $corner]
        if {![regexp -line {^\s*([-\d.]+)\s+([-\d.]+)\s+latency$} $latency -> earliest latest]} {
            fail "no latency of $clock at $corner"
        }
        # Call the command under report_clock_skew, which fails on -clocks in
        # this OpenSTA release
        set scene [list [sta::find_scene $corner]]
        set setup [report_text sta::report_clk_skew [get_clocks $clock] $scene setup 0 2]
        if {![regexp -line {^\s*([-\d.]+)\s+setup skew$} $setup -> setup_skew]} {
            fail "no setup skew of $clock at $corner"
        }
        set hold [report_text sta::report_clk_skew [get_clocks $clock] $scene hold 0 2]
        if {![regexp -line {^\s*([-\d.]+)\s+hold skew$} $hold -> hold_skew]} {
            fail "no hold skew of $clock at $corner"
        }
        lappend rows [list $clock $corner $earliest $latest [expr {$latest - $earliest}] $setup_skew $hold_skew]
    }
}

# Print the table
set format "%-8s %-6s %12s %12s %10s %11s %10s"
puts ""
puts [format $format clock corner "earliest ps" "latest ps" "spread ps" "setup skew" "hold skew"]
foreach row $rows {
    lassign $row clock corner earliest latest spread setup_skew hold_skew
    puts [format "%-8s %-6s %12.1f %12.1f %10.1f %11.1f %10.1f" \
        $clock $corner $earliest $latest $spread $setup_skew $hold_skew]
}

# Where the latest arrivals lie
# With both corners loaded, a pin's latest arrival is the slow corner's, with
# the late derate, as in the latest column above. Each clock's register clock
# pins are counted in 50 ps steps, and the five latest are named.
foreach clock $clocks {
    set sinks {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || abs($arrival) > 1e10} {
            fail "no arrival at [get_full_name $pin]"
        }
        lappend sinks [list [get_full_name $pin] [expr {$arrival * 1.0}]]
    }
    if {[llength $sinks] == 0} {
        fail "clock $clock has no register clock pins"
    }
    set sinks [lsort -real -decreasing -index 1 $sinks]
    set steps {}
    foreach sink $sinks {
        dict incr steps [expr {int([lindex $sink 1] / 50.0) * 50}]
    }
    puts ""
    puts "clock_report: $clock, [llength $sinks] register clock pins by latest arrival at slow (ps)"
    foreach step [lsort -integer [dict keys $steps]] {
        puts [format "  %4d to %4d  %5d" $step [expr {$step + 50}] [dict get $steps $step]]
    }
    foreach sink [lrange $sinks 0 4] {
        puts [format "  %8.1f  %s" [lindex $sink 1] [lindex $sink 0]]
    }
}

# Name the clock gate tree above a clock net
# A net belongs to the nearest clock gate above it, through buffers and
# inverters, and a net with no gate above it to the free-running tree.
proc gate_tree {net} {
    set id [$net getId]
    if {[info exists ::gate_trees($id)]} {
        return $::gate_trees($id)
    }
    set tree free-running
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set tree [$net getName]
        } elseif {[regexp {^(BUF|INV|CKINV|HB\d)} $master]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    set tree [gate_tree [$input getNet]]
                }
            }
        } else {
            fail "clock net [$net getName] is driven by [$inst getName], a $master"
        }
    }
    set ::gate_trees($id) $tree
    return $tree
}

# Measure each clock gate tree of clk at slow
# The earliest arrival carries the early derate and the latest the late one,
# as in the latency table.
set trees {}
foreach pin [all_registers -clock clk -clock_pins] {
    set arrivals [report_text report_arrival $pin -scene slow]
    if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $arrivals -> earliest latest]} {
        fail "no arrival of clk at [get_full_name $pin] at slow"
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    set tree [gate_tree $net]
    if {[dict exists $trees $tree]} {
        lassign [dict get $trees $tree] count low high
        dict set trees $tree [list [incr count] [expr {min($low, $earliest)}] [expr {max($high, $latest)}]]
    } else {
        dict set trees $tree [list 1 $earliest $latest]
    }
}
puts ""
puts "clock_report: clk, [dict size $trees] trees by clock gate output net at slow (ps)"
set format "  %-36s %6s %10s %10s %10s"
puts [format $format tree pins earliest latest spread]
set names [lsort [dict keys $trees]]
if {[dict exists $trees free-running]} {
    set names [linsert [lsearch -all -inline -not -exact $names free-running] 0 free-running]
}
foreach tree $names {
    lassign [dict get $trees $tree] count earliest latest
    puts [format "  %-36s %6d %10.1f %10.1f %10.1f" $tree $count $earliest $latest [expr {$latest - $earliest}]]
}

# Judge the clk spread at slow
set spread_limit 100.0
foreach row $rows {
    lassign $row clock corner earliest latest spread
    if {$clock eq "clk" && $corner eq "slow"} {
        set clk_spread $spread
        puts ""
        puts [format "clock_report: clk spread at slow %.1f ps (%.1f to %.1f), limit %.1f ps" \
            $spread $earliest $latest $spread_limit]
    }
}
if {![info exists clk_spread]} {
    fail "no spread of clk at slow"
}
if {$clk_spread > $spread_limit} {
    fail [format "clk spread at slow is %.1f ps, above %.1f ps" $clk_spread $spread_limit]
}
puts [format "clock_report: PASS, clk spread at slow is %.1f ps, at most %.1f ps" $clk_spread $spread_limit]
