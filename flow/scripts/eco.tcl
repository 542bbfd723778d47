# Timing repair on the routed design

proc report_misses {label} {
    set setup [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]
    set tns [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene slow] max] * 1e12}]
    set hold_slow [expr {[sta::worst_slack_scene [sta::find_scene slow] min] * 1e12}]
    set hold_fast [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e12}]
    set slew [sta::max_slew_violation_count]
    set capacitance [sta::max_capacitance_violation_count]
    sta::redirect_string_begin
    report_check_types -max_fanout -violators
    set fanout [regexp -all -line {VIOLATED} [sta::redirect_string_end]]
    puts [format "eco: %-10s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS slow %7.1f ps  fast %7.1f ps  slew %d  cap %d  fanout %d" \
        $label $setup $tns $hold_slow $hold_fast $slew $capacitance $fanout]
    set hold_margin $::env(ECO_HOLD_MARGIN)
    return [expr {$setup < 0 || $hold_slow < $hold_margin || $hold_fast < $hold_margin || $slew + $capacitance + $fanout > 0}]
}

# Return the pins that break their slew limit at any corner
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set pins {}
    foreach line [split [sta::redirect_string_end] "\n"] {
        if {[regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Return the next larger master of the same function and threshold voltage,
# or nothing at the top of the range
proc next_size {master} {
    if {![regexp {^(\w+?)x(\w+)_(ASAP7_75t_\w+)$} [$master getName] -> function drive flavour]} {
        return ""
    }
    set best ""
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            set name [$candidate getName]
            if {![regexp "^${function}x(\\w+)_${flavour}\$" $name]} {
                continue
            }
            if {[string match *xp* $name] || [string match *x1p* $name]} {
                continue
            }
            if {[$candidate getWidth] <= [$master getWidth]} {
                continue
            }
            if {$best eq "" || [$candidate getWidth] < [$best getWidth]} {
                set best $candidate
            }
        }
    }
    return $best
}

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

# Read the routed design
set input $::env(INPUT_DB)
set output $::env(OUTPUT_DB)
read_db $input
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M4-M7

# Take the tree's non-default rules off
# A second router session judges the routed clock wires' double spacing
# against the cells' own clock pins beside the rails, and no iteration cleared
# those 317 violations in run release_1_2_2_second. The few nets that the ECO
# routes need no such rule.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# Hold slews 15% under the library's limit in this session
# The extraction here reads slews lower than sign-off's: in run route_v2 a
# lane result crossing the field passed here and failed sign-off at 339 ps
# against the 320 ps limit.
set_max_transition 272 [current_design]

# Free the scan enable so that shift paths keep their hold repair. Its setup
# is left out, since the enable only settles between shift and capture.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# Find parasitics, from sign-off first
set slow_spef ""
set fast_spef ""
foreach file [glob -nocomplain $::env(SIGNOFF_PARASITICS)/*.spef] {
    switch -glob -- [file tail $file] {
        *SS* {set slow_spef $file}
        *FF* {set fast_spef $file}
    }
}
if {$slow_spef eq "" || $fast_spef eq ""} {
    set slow_spef $::env(ROUTED_SPEF)
    set fast_spef $::env(ROUTED_SPEF)
}

# Extract in a session of its own when no SPEF exists
# extract_parasitics drops the router's patches from the database in memory,
# and this session may write that database.
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
if {![file exists $slow_spef]} {
    set slow_spef $report_dir/eco_input.spef
    set fast_spef $slow_spef
    set script [open $report_dir/eco_extract.tcl w]
    puts $script "read_db [file normalize $input]"
    puts $script "define_process_corner -ext_model_index 0 X"
    puts $script "extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules"
    puts $script "write_spef $slow_spef"
    close $script
    puts "eco: extracting parasitics"
    exec openroad -no_init -exit $report_dir/eco_extract.tcl >@ stdout 2>@ stderr
}
puts "eco: parasitics slow $slow_spef"
puts "eco: parasitics fast $fast_spef"
read_spef -corner slow $slow_spef
read_spef -corner fast $fast_spef

# Judge hold on extracted parasitics, one corner in a session
# In run closure the resizer here left a lane's scan input, fed from
# scan_in[0], at 8.0 ps under the 15 ps margin, and it judged the nets that it
# changed on estimates: its last figure was 16.5 ps or more at every endpoint,
# yet an SRAM write-data pin that read 61.9 ps before the ECO read 9.9 ps once
# routed and extracted. This check extracts the database in a session of its
# own, times one corner in a session, as sign-off does, and lists every hold
# endpoint under the ECO margin (path slacks in the SDC's ps, the worst slack
# in seconds). It times the func and shift modes at the fast corner and then
# at the slow one, where the clock's skew is largest, on the same parasitics,
# and takes each endpoint's worst slack of the four.
#
# In the shift mode the clock gates' GCLK arcs carry the enable condition
# (ENA) + (!ENA * SE); with scan_en held at 1 the timer keeps only their
# conditional falling arc, and no rising edge would reach a gated flop. The
# shift session therefore reads the sequential libraries with that condition
# dropped, as the hold class report does; the arcs are otherwise unchanged.
set shift_sdc [file join [file dirname $::env(SDC_FILE)] gyeongju_pme.shift.sdc]
if {![file exists $shift_sdc]} {
    error "eco: no shift constraints $shift_sdc"
}
set dropped 0
foreach corner {fast slow} {
    set libraries [expr {$corner eq "fast" ? $::env(FAST_LIBS) : $::env(SLOW_LIBS)}]
    set shift_libs($corner) {}
    foreach library $libraries {
        if {[string match *SEQ*.lib $library]} {
            set source [open $library]
            set text [read $source]
            close $source
            incr dropped [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$} $text {} text]
            set library $report_dir/shift_[file tail $library]
            set target [open $library w]
            puts -nonewline $target $text
            close $target
        }
        lappend shift_libs($corner) $library
    }
}
if {$dropped == 0} {
    error "eco: no clock gate arc condition found to drop in the sequential libraries"
}

proc hold_session {db_file label mode corner} {
    global report_dir shift_sdc shift_libs
    set spef $report_dir/eco_check_$label.spef
    set name eco_check_${label}_${mode}_$corner
    set libraries [expr {$corner eq "fast" ? $::env(FAST_LIBS) : $::env(SLOW_LIBS)}]
    set list_file $report_dir/$name.txt
    set script [open $report_dir/$name.tcl w]
    puts $script "source $::env(PLATFORM_DIR)/liberty_suppressions.tcl"
    if {$mode eq "func"} {
        puts $script "foreach library {$libraries} { read_liberty \$library }"
        set sdc $::env(SDC_FILE)
    } else {
        puts $script "foreach library {$shift_libs($corner)} { read_liberty \$library }"
        set sdc $shift_sdc
    }
    puts $script "read_db [file normalize $db_file]"
    if {$mode eq "func" && $corner eq "fast"} {
        puts $script "define_process_corner -ext_model_index 0 X"
        puts $script "extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules"
        puts $script "write_spef [file normalize $spef]"
    }
    puts $script "read_spef [file normalize $spef]"
    puts $script "set ::clock_tree_built 1"
    puts $script "read_sdc [file normalize $sdc]"
    puts $script "set out \[open [file normalize $list_file] w\]"
    puts $script "set ends \[find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack -slack_max $::env(ECO_HOLD_MARGIN)\]"
    puts $script "foreach end \$ends { puts \$out \"\[format %.2f \[get_property \$end slack\]\] \[get_full_name \[get_property \$end endpoint\]\]\" }"
    puts $script "close \$out"
    puts $script "puts \"eco_check: worst $corner hold \[format %.2f \[expr {\[sta::worst_slack_scene \[sta::cmd_scene\] min\] * 1e12}\]\] ps\""
    close $script
    file delete -force $list_file
    exec openroad -no_init -exit -threads $::env(NUM_CORES) $report_dir/$name.tcl > $report_dir/$name.log 2>@ stderr
    if {![file exists $list_file]} {
        error "eco: the hold check $label in mode $mode wrote no list, see $report_dir/$name.log"
    }
    set log [open $report_dir/$name.log]
    set text [read $log]
    close $log
    if {![regexp {eco_check: worst \S+ hold (\S+) ps} $text -> worst]} {
        error "eco: the hold check $label in mode $mode reported no worst slack"
    }
    set misses {}
    set file [open $list_file]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^(\S+) (\S+)$} $line -> slack pin]} {
            lappend misses [list $slack $pin]
        }
    }
    close $file
    puts [format "eco: check %-8s %-5s worst %s hold %6.1f ps on extracted parasitics, %d endpoints under %s ps" \
        $label $mode $corner $worst [llength $misses] $::env(ECO_HOLD_MARGIN)]
    return $misses
}

proc hold_check {db_file label} {
    set worst {}
    foreach {mode corner} {func fast shift fast func slow shift slow} {
        foreach miss [hold_session $db_file $label $mode $corner] {
            lassign $miss slack pin
            if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
                dict set worst $pin $slack
            }
        }
    }
    set misses {}
    dict for {pin slack} $worst {
        lappend misses [list $slack $pin]
    }
    set misses [lsort -real -index 0 $misses]
    puts [format "eco: check %-8s both modes and corners, %d endpoints under %s ps" $label [llength $misses] $::env(ECO_HOLD_MARGIN)]
    foreach miss [lrange $misses 0 9] {
        puts [format "eco:   %6.1f ps  %s" {*}$miss]
    }
    return $misses
}

# Judge setup of the lane stages on the same parasitics, slow corner alone
# The lane stages' routed setup slacks may spread by at most 90 ps (the
# specification's lane stage table). In run closure_hold detailed routing
# left two channel write-data registers at 99 and 104 ps, each behind a mux
# (AO221x1) that drove 17 fF at 224 ps of slew, and the spread at 94 ps; in
# run release_1_2_first the balanced tree lifted stage 2 to 225.1 ps and left
# one write-data register, on the select of its mux, at 123.0 ps. This check
# takes the best stage's worst slack, lists each register-to-register
# endpoint less than 85 ps under it (110 ps at least) at SS with the cell
# that drives it, and the patch below gives that cell the next size. Paths
# from ports are left out: their slack is set by the port budgets.
set setup_floor_least 110
set setup_spread 85
proc setup_check {label} {
    global report_dir setup_floor_least setup_spread
    set spef $report_dir/eco_check_$label.spef
    set list_file $report_dir/eco_setup_$label.txt
    set script [open $report_dir/eco_setup_$label.tcl w]
    puts $script "source $::env(PLATFORM_DIR)/liberty_suppressions.tcl"
    puts $script "foreach library {$::env(SLOW_LIBS)} { read_liberty \$library }"
    puts $script "read_db [file normalize $::env(ECO_CHECK_DB)]"
    puts $script "read_spef [file normalize $spef]"
    puts $script "set ::clock_tree_built 1"
    puts $script "read_sdc [file normalize $::env(SDC_FILE)]"
    puts $script "source [file normalize [file join [file dirname [info script]] lane_stages.tcl]]"
    puts $script "set best -1e9"
    puts $script "foreach pin \[all_registers -edge_triggered -data_pins\] {"
    puts $script "    set name \[get_full_name \$pin\]"
    puts $script "    if {!\[string match */D \$name\]} { continue }"
    puts $script "    foreach {stage patterns} \$lane_stages { foreach pattern \$patterns { if {\[regexp \$pattern \$name\]} { lappend members(\$stage) \$pin } } }"
    puts $script "}"
    puts $script "foreach {stage patterns} \$lane_stages {"
    puts $script "    set worst 1e9"
    puts $script "    foreach pin \$members(\$stage) { set slack \[get_property \$pin slack_max\]; if {\$slack ne {} && !\[string match *INF* \$slack\]} { set worst \[expr {min(\$worst, \$slack)}\] } }"
    puts $script "    set best \[expr {max(\$best, \$worst)}\]"
    puts $script "}"
    puts $script "set floor \[expr {max($setup_floor_least, \$best - $setup_spread)}\]"
    puts $script "puts \"eco_check: best lane stage worst \[format %.2f \$best\] ps, floor \[format %.2f \$floor\] ps\""
    puts $script "set out \[open [file normalize $list_file] w\]"
    puts $script "set ends \[find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack -slack_max \$floor\]"
    puts $script "foreach end \$ends {"
    puts $script "    if {\[get_property \[get_property \$end startpoint\] is_port\]} { continue }"
    puts $script "    set driver \[get_property \[lindex \[get_property \$end points\] end-1\] pin\]"
    puts $script "    puts \$out \"\[format %.2f \[get_property \$end slack\]\] \[get_full_name \[get_property \$end endpoint\]\] \[get_full_name \[get_cells -of_objects \$driver\]\]\""
    puts $script "}"
    puts $script "close \$out"
    puts $script "puts \"eco_check: worst slow setup \[format %.2f \[expr {\[sta::worst_slack_scene \[sta::cmd_scene\] max\] * 1e12}\]\] ps\""
    close $script
    file delete -force $list_file
    exec openroad -no_init -exit -threads $::env(NUM_CORES) $report_dir/eco_setup_$label.tcl > $report_dir/eco_setup_$label.log 2>@ stderr
    if {![file exists $list_file]} {
        error "eco: the setup check $label wrote no list, see $report_dir/eco_setup_$label.log"
    }
    set log [open $report_dir/eco_setup_$label.log]
    set text [read $log]
    close $log
    if {![regexp {eco_check: worst slow setup (\S+) ps} $text -> worst]} {
        error "eco: the setup check $label reported no worst slack"
    }
    if {![regexp {eco_check: best lane stage worst (\S+) ps, floor (\S+) ps} $text -> best floor]} {
        error "eco: the setup check $label reported no lane stage floor"
    }
    set misses {}
    set file [open $list_file]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^(\S+) (\S+) (\S+)$} $line -> slack pin driver]} {
            lappend misses [list $slack $pin $driver]
        }
    }
    close $file
    puts [format "eco: check %-8s worst slow setup %6.1f ps on extracted parasitics, best lane stage %.1f ps, %d register endpoints under %.1f ps" \
        $label $worst $best [llength $misses] $floor]
    foreach miss [lrange $misses 0 9] {
        puts [format "eco:   %6.1f ps  %s <- %s" {*}$miss]
    }
    return $misses
}

# Both checks on one database
proc extracted_checks {db_file label} {
    set ::env(ECO_CHECK_DB) $db_file
    set hold [hold_check $db_file $label]
    set setup [setup_check $label]
    return [list $hold $setup]
}

# Stop here when nothing misses
set misses_before [report_misses "before"]
lassign [extracted_checks $input input] hold_misses setup_misses
if {!$misses_before && [llength $hold_misses] == 0 && [llength $setup_misses] == 0} {
    file copy -force $input $output
    puts "eco: nothing to repair, $output is a copy of the routed database"
    exit
}

# Record every cell as it stands
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Route globally again
# The resizer estimates each net that it changes from the global routes,
# which a saved database does not hold. The SPEF is then read again over the
# estimates.
remove_fillers
global_route -congestion_report_file $report_dir/congestion_eco_start.rpt
estimate_parasitics -global_routing
read_spef -corner slow $slow_spef
read_spef -corner fast $fast_spef

# Repair with the global routes kept current
global_route -start_incremental
repair_design -verbose
repair_timing -setup -setup_margin 0 -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
while {[unshare_hold_buffers] > 0} {
    estimate_parasitics -global_routing
}

# Upsize the drivers of nets that still break their slew limit
# repair_design judges slew on its own model of the wire and passes some long
# nets that fail on the extracted parasitics.
for {set round 1} {$round <= 3} {incr round} {
    set drivers {}
    foreach name [slew_violators] {
        set pin [get_pins $name]
        if {[get_property $pin direction] ne "output"} {
            set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        }
        if {[llength $pin] == 1} {
            dict set drivers [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
    if {[dict size $drivers] == 0} {
        break
    }
    set resized 0
    foreach name [dict keys $drivers] {
        set inst [$block findInst $name]
        set larger [next_size [$inst getMaster]]
        if {$larger ne ""} {
            replace_cell $name [$larger getName]
            incr resized
        }
    }
    puts "eco: slew round $round, [dict size $drivers] drivers, $resized upsized"
    if {$resized == 0} {
        break
    }
}

# Lock every cell that kept its master
# Only new and resized cells may move in legalization, so the rest of the
# routing stays valid.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
puts "eco: [llength $changed] cells added or resized"

# Clear the wires of the nets on the changed cells
# Repair has already removed the wires of the nets that it rebuilt, so the
# count of nets to route again is taken from the nets left without a wire.
proc clear_wires {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

proc unrouted_nets {block} {
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
            incr count
        }
    }
    return $count
}

# Count the violations of the last detailed route
proc route_violations {} {
    global report_dir
    if {![file exists $report_dir/eco_drc.rpt]} {
        return 0
    }
    set report [open $report_dir/eco_drc.rpt]
    set count [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
    return $count
}

# Clear every wire and route again, keeping the guides
proc route_every_net {reason} {
    global block report_dir
    puts "eco: $reason, routing every net again"
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: [unrouted_nets $block] nets to route again"
    file delete $report_dir/eco_drc.rpt
    detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
}

# Route the changed nets in detail
# The router can stop on a pin without an access point (DRT-1231) beside a
# changed cell, where a neighbour's old wire covers every access point. The
# nets of the cells within 2 um of that pin's cell are then cleared too, and
# the router runs again. After five such rounds every wire is cleared, the
# guides are kept, and the whole block is routed again.
proc route_changed {} {
    global block report_dir route_output
    set reach [ord::microns_to_dbu 2.0]
    for {set round 1} {1} {incr round} {
        file delete $report_dir/eco_drc.rpt
        if {![catch {tee -variable route_output [list detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1]} message]} {
            break
        }
        if {$round > 5 || ![regexp {Pin (\S+)/[^/\s]+ does not have access point} $route_output -> blocked]} {
            route_every_net "detailed routing stopped ($message)"
            break
        }
        # The database keeps the escapes of a name with brackets, so the name
        # is looked up as the router printed it and then without them
        set blocked_inst [$block findInst $blocked]
        if {$blocked_inst eq "NULL"} {
            set blocked_inst [$block findInst [string map {\\ ""} $blocked]]
        }
        if {$blocked_inst eq "NULL"} {
            error "eco: no instance $blocked for the pin without access"
        }
        set box [$blocked_inst getBBox]
        set neighbours 0
        foreach neighbour [$block getInsts] {
            set other [$neighbour getBBox]
            if {[$other xMax] >= [$box xMin] - $reach && [$other xMin] <= [$box xMax] + $reach &&
                [$other yMax] >= [$box yMin] - $reach && [$other yMin] <= [$box yMax] + $reach} {
                clear_wires $neighbour
                incr neighbours
            }
        }
        puts "eco: round $round, no access at $blocked, cleared the nets of $neighbours cells, [unrouted_nets $block] nets to route again"
    }

    # Route every net again when violations are left
    # Violations that a route of the changed nets leaves were seen to stay
    # over all of its later iterations (run release_1_2_2_second).
    set violations [route_violations]
    if {$violations > 0} {
        route_every_net "$violations routing violations left"
        set violations [route_violations]
    }
    puts "eco: $violations routing violations"
}


foreach inst $changed {
    clear_wires $inst
}
puts "eco: [unrouted_nets $block] nets to route again"

global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt
route_changed

# Patch the endpoints that the extracted checks still find under their floors
# Each setup endpoint's driving cell takes the next size, as above.
# Each gets delay buffers on its own pin, one for each 10 ps missing (a
# BUFx2 adds 11 to 14 ps at the fast corner), placed beside the pin and named
# eco_hold with the number that the resizer appends; the
# other cells stay where they are, and only the patched nets are routed again.
# The check then runs again, up to three patches.
set patch_cell BUFx2_ASAP7_75t_R
set patched 0
set upsized 0
for {set pass 1} {1} {incr pass} {
    write_db $report_dir/eco_pass_$pass.odb
    lassign [extracted_checks $report_dir/eco_pass_$pass.odb pass_$pass] hold_misses setup_misses
    file delete $report_dir/eco_pass_$pass.odb
    if {[llength $hold_misses] == 0 && [llength $setup_misses] == 0} {
        break
    }
    if {$pass > 3} {
        puts "eco: [llength $hold_misses] hold and [llength $setup_misses] setup endpoints stay under their floors after three patches"
        break
    }
    global_route -start_incremental
    set new_cells {}
    foreach miss $setup_misses {
        lassign $miss slack name driver
        set cell [get_cells -quiet $driver]
        if {$cell eq ""} {
            puts "eco: no cell $driver to upsize"
            continue
        }
        set inst [sta::sta_to_db_inst $cell]
        set larger [next_size [$inst getMaster]]
        if {[$inst findITerm CLK] ne "NULL" || [$inst isDoNotTouch] || $larger eq ""} {
            puts [format "eco: patch %d, %s left as it is at %s (%.1f ps)" $pass [$inst getName] $name $slack]
            continue
        }
        replace_cell $driver [$larger getName]
        incr upsized
        lappend new_cells $inst
        puts [format "eco: patch %d, %s to %s at %s (%.1f ps)" $pass $driver [$larger getName] $name $slack]
    }
    foreach miss $hold_misses {
        lassign $miss slack name
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            puts "eco: no pin $name to patch, a port endpoint is left"
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set box [$iterm getBBox]
        set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        set count [expr {int(ceil(($::env(ECO_HOLD_MARGIN) - $slack) / 10.0))}]
        for {set i 0} {$i < $count} {incr i} {
            incr patched
            set buffer [insert_buffer -buffer_cell $patch_cell -net [get_nets -of_objects $pin] -load_pins [list $pin] \
                -location $location -buffer_name eco_hold -net_name eco_hold_net]
            lappend new_cells [sta::sta_to_db_inst $buffer]
        }
        puts [format "eco: patch %d, %d buffers at %s (%.1f ps)" $pass $count $name $slack]
    }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    foreach inst $new_cells {
        clear_wires $inst
    }
    puts "eco: patch $pass, [llength $new_cells] cells, [unrouted_nets $block] nets to route again"
    global_route -end_incremental -congestion_report_file $report_dir/congestion_eco_patch_$pass.rpt
    route_changed
}
puts "eco: $patched hold buffers and $upsized upsized drivers patched after the extracted checks"

# Fill and connect
set fillers {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^FILLER(xp5)?_ASAP7_75t_} [$master getName]]} {
            lappend fillers [$master getName]
        }
    }
}
filler_placement $fillers
check_placement -verbose
global_connect

# Report on estimated parasitics
# The SPEF no longer matches the changed nets. The next sign-off run
# extracts again.
estimate_parasitics -global_routing
report_misses "after"

# Save
write_db $output
puts "eco: wrote $output"
