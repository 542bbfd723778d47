# Hold buffers of the routed block by what they feed
#
# The repair stages name their hold buffers holdN, the clock tree stage names
# scan_holdN those it puts on a scan link alone, and the ECO names its own
# eco_holdN, each inside the module of the path it mends. This report follows
# every hold buffer forward, through any further hold buffers, to the pins that
# it finally drives, and sorts it by the kinds of those pins:
#   scan input      the SI pin of a scan flop, a link of a scan chain
#   scan enable     the SE pin of a scan flop
#   flop data       any other input of a flop, data or reset
#   clock gate      an input of a clock gate
#   SRAM            an input of a macro
#   logic           an input of a combinational cell, on the way to a register
#   port            an output port of the block
# A buffer whose fanout reaches several kinds is listed under each of them,
# joined by "+". It reads the database only; timing is not redone here.
#
# No hold buffer may feed a scan input and a functional kind (logic, flop data,
# clock gate, SRAM or port) together, because the delay that a scan link needs
# for hold then lies on a functional path too.

proc fail {message} {
    puts "hold_buffers: FAIL, $message"
    exit 1
}

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set db_file [expr {[info exists ::env(HOLD_BUFFER_DB)] ? $::env(HOLD_BUFFER_DB) : "$flow_dir/6_final.odb"}]
if {![file exists $db_file]} {
    fail "no $db_file"
}
read_db $db_file
set block [ord::get_db_block]
puts "hold_buffers: $db_file"

# Apply a deliberate fault when asked, to show that the check fails
if {[info exists ::env(CHECK_PATCH)]} {
    puts "hold_buffers: applying $::env(CHECK_PATCH)"
    source $::env(CHECK_PATCH)
}

proc hold_origin {name} {
    set leaf [lindex [split $name /] end]
    if {[regexp {^hold\d+$} $leaf]} {
        return repair
    }
    if {[regexp {^scan_hold\d+$} $leaf]} {
        return "scan link"
    }
    if {[regexp {^eco_hold\d+$} $leaf]} {
        return eco
    }
    return ""
}

# The kind of one driven pin
proc sink_kind {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set master_name [$master getName]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
        return SRAM
    }
    if {[string match ICG* $master_name]} {
        return "clock gate"
    }
    if {[$inst findITerm CLK] ne "NULL"} {
        switch -- $pin {
            SI {return "scan input"}
            SE {return "scan enable"}
            default {return "flop data"}
        }
    }
    return logic
}

# The kinds that a hold buffer finally drives, through further hold buffers
proc fanout_kinds {inst depth} {
    if {$depth > 100} {
        fail "a chain of over 100 hold buffers from [$inst getName]"
    }
    set kinds {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal]} {
                continue
            }
            set next [$sink getInst]
            if {[hold_origin [$next getName]] ne ""} {
                lappend kinds {*}[fanout_kinds $next [expr {$depth + 1}]]
            } else {
                lappend kinds [sink_kind $sink]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend kinds port
            }
        }
    }
    return [lsort -unique $kinds]
}

# Count the buffers
set count 0
set origins {}
set masters {}
set classes {}
set heads 0
foreach inst [$block getInsts] {
    set origin [hold_origin [$inst getName]]
    if {$origin eq ""} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB\d)} $master]} {
        fail "[$inst getName] is a $master, not a buffer or hold cell"
    }
    incr count
    dict incr origins $origin
    dict incr masters $master
    set kinds [fanout_kinds $inst 0]
    if {[llength $kinds] == 0} {
        set kinds {no load}
    }
    dict incr classes [join $kinds +]

    # A buffer that no other hold buffer drives heads a chain
    set head 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            foreach driver [[$iterm getNet] getITerms] {
                if {[$driver isOutputSignal] && [hold_origin [[$driver getInst] getName]] ne ""} {
                    set head 0
                }
            }
        }
    }
    incr heads $head
}
if {$count == 0} {
    fail "no hold buffer in $db_file"
}

set origin_counts {}
foreach origin {repair "scan link" eco} {
    lappend origin_counts [expr {[dict exists $origins $origin] ? [dict get $origins $origin] : 0}]
}
puts [format "hold_buffers: %d hold buffers (%d of the repair stages, %d on scan links, %d of the ECO) in %d chains" \
    $count {*}$origin_counts $heads]
puts "hold_buffers: by what they feed"
foreach class [lsort [dict keys $classes]] {
    set number [dict get $classes $class]
    puts [format "   %6d  %5.1f%%  %s" $number [expr {100.0 * $number / $count}] $class]
}
puts "hold_buffers: by cell"
foreach master [lsort [dict keys $masters]] {
    puts [format "   %6d  %s" [dict get $masters $master] $master]
}

# Count the buffers that feed a scan input and functional pins together
set mixed 0
foreach class [dict keys $classes] {
    set kinds [split $class +]
    if {"scan input" ni $kinds} {
        continue
    }
    foreach kind {logic "flop data" "clock gate" SRAM port} {
        if {$kind in $kinds} {
            incr mixed [dict get $classes $class]
            break
        }
    }
}
set logic_scan [expr {[dict exists $classes "logic+scan input"] ? [dict get $classes "logic+scan input"] : 0}]
puts "hold_buffers: $logic_scan feed logic+scan input"
puts "hold_buffers: $mixed feed a scan input and functional pins, limit 0"
if {$mixed > 0} {
    fail "$mixed hold buffers feed a scan input and functional pins"
}
puts "hold_buffers: PASS, no hold buffer feeds a scan input and functional pins"
