# Vt recovery: a trial on the routed database
#
# Swaps LVT cells back to their RVT twins (the same footprint and pins, so no
# wire moves) where setup at SS keeps a floor, and reports what that returns.
# Every cell whose worst pin slack at SS is at least $::env(VT_CANDIDATE) ps
# is swapped; each swapped cell whose slack then falls below $::env(VT_FLOOR)
# ps goes back to LVT, round after round, until none does. The floor sits at
# the worst lane stage's slack, so no lane stage can lose slack to the swap
# and the stage spread cannot widen. Timing is read on the routed parasitics,
# one SPEF for all corners, with the functional constraints. It writes no
# database.
#
# Usage: make trial-vt-recovery (VT_CANDIDATE= VT_FLOOR= in ps)

source flow/scripts/lane_stages.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow typical fast
foreach {corner libraries} [list slow $::env(SLOW_LIBS) typical $::env(TYPICAL_LIBS) fast $::env(FAST_LIBS)] {
    foreach library $libraries {
        read_liberty -corner $corner $library
    }
}
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach corner {slow typical fast} {
    read_spef -corner $corner $::env(INPUT_SPEF)
}
set block [ord::get_db_block]
set candidate [expr {double($::env(VT_CANDIDATE))}]
set floor [expr {double($::env(VT_FLOOR))}]

# Worst setup slack at SS over a cell's output pins, in ps
proc cell_slack {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
        if {$slack ne "" && ![string match *INF* $slack]} {
            set worst [expr {min($worst, $slack)}]
        }
    }
    return $worst
}

# A standard cell with logic: no macro, fill, tap or decap
proc logic_cell {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE"} {
        return 0
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} {
            return 1
        }
    }
    return 0
}

proc twin {inst flavour} {
    set name [[$inst getMaster] getName]
    regsub {_ASAP7_75t_(R|L|SL)$} $name "_ASAP7_75t_$flavour" name
    return [[ord::get_db] findMaster $name]
}

proc leakage_mw {} {
    sta::redirect_string_begin
    report_power -corner typical
    set text [sta::redirect_string_end]
    if {![regexp -line {^Total\s+([-\d.eE+]+)\s+([-\d.eE+]+)\s+([-\d.eE+]+)\s+([-\d.eE+]+)} $text -> internal switching leakage total]} {
        error "vt_recovery: no total line in report_power"
    }
    return [expr {$leakage * 1e3}]
}

proc stage_worst {} {
    set worst {}
    set pins [all_registers -edge_triggered -data_pins]
    foreach {stage patterns} $::lane_stages {
        set stage_worst ""
        foreach pin $pins {
            set name [get_full_name $pin]
            if {![string match */D $name]} {
                continue
            }
            set match 0
            foreach pattern $patterns {
                if {[regexp $pattern $name]} {
                    set match 1
                }
            }
            if {!$match} {
                continue
            }
            set slack [get_property $pin slack_max]
            if {$slack ne "" && ![string match *INF* $slack] && ($stage_worst eq "" || $slack < $stage_worst)} {
                set stage_worst $slack
            }
        }
        lappend worst $stage $stage_worst
    }
    return $worst
}

proc summary {label} {
    set lvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match *_ASAP7_75t_L [[$inst getMaster] getName]] && [logic_cell $inst]} {
            incr lvt
        }
    }
    set stages [stage_worst]
    set values [dict values $stages]
    puts [format "vt_recovery %s: %d LVT cells, setup WNS %.1f ps at SS, hold WNS %.1f / %.1f / %.1f ps at SS / TT / FF, lane stage spread %.1f ps (%.1f to %.1f), leakage %.3f mW at TT" \
        $label $lvt \
        [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}] \
        [expr {[sta::worst_slack_scene [sta::find_scene slow] min] * 1e12}] \
        [expr {[sta::worst_slack_scene [sta::find_scene typical] min] * 1e12}] \
        [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e12}] \
        [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [leakage_mw]]
    puts "vt_recovery $label stages: $stages"
}

summary before
sta::redirect_string_begin
report_power -corner typical
puts "vt_recovery: power at TT before, default activity\n[sta::redirect_string_end]"

# Swap every LVT cell with room, outside the clock network and the spares
set swapped {}
foreach inst [$block getInsts] {
    if {![string match *_ASAP7_75t_L [[$inst getMaster] getName]] || ![logic_cell $inst] || [$inst isDoNotTouch]} {
        continue
    }
    set clock 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set clock 1
        }
    }
    if {$clock || [cell_slack $inst] < $candidate} {
        continue
    }
    set master [twin $inst R]
    if {$master eq "NULL" || $master eq ""} {
        continue
    }
    $inst swapMaster $master
    lappend swapped $inst
}
puts "vt_recovery: [llength $swapped] LVT cells with at least $candidate ps swapped to RVT"

# Put back the cells that fell below the floor, worst first, in rounds
for {set round 1} {$round <= 20} {incr round} {
    set back {}
    foreach inst $swapped {
        if {[cell_slack $inst] < $floor} {
            lappend back $inst
        }
    }
    if {[llength $back] == 0} {
        break
    }
    foreach inst $back {
        $inst swapMaster [twin $inst L]
    }
    set swapped [lmap inst $swapped {expr {$inst in $back ? [continue] : $inst}}]
    puts "vt_recovery: round $round, [llength $back] cells under $floor ps back to LVT, [llength $swapped] stay RVT"
}
if {$round > 20} {
    puts "vt_recovery: FAIL, cells still under the floor after 20 rounds"
    exit 1
}
summary after
sta::redirect_string_begin
report_power -corner typical
puts "vt_recovery: power at TT after, default activity\n[sta::redirect_string_end]"
