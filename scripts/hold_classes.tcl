# Hold endpoint classes by corner

proc setting {name default} {
    return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

proc fail {message} {
    puts "hold_classes: FAIL, $message"
    exit 1
}

set flow_dir [setting FLOW_DIR build/flow]
set signoff_dir [setting SIGNOFF_DIR build/signoff]
set work_dir [setting HOLD_WORK_DIR build/notes]
set mode [setting HOLD_MODE func]
set corner [setting HOLD_CORNER FF]
set listed 20
set thin_ps 20.0
set floor_ps 10.0
file mkdir $work_dir

# Find the inputs
set db_file $flow_dir/6_final.odb
set sdc_file constraints/gyeongju_pme.$mode.sdc
set spef_file $signoff_dir/parasitics/$corner.spef
set library_lists {SS SLOW_LIBS TT TYPICAL_LIBS FF FAST_LIBS}
if {![dict exists $library_lists $corner]} {
    fail "corner $corner is none of SS, TT and FF"
}
set library_list [dict get $library_lists $corner]
if {[setting $library_list ""] eq ""} {
    fail "$library_list is not set"
}
foreach file [list $db_file $sdc_file $spef_file {*}$::env($library_list)] {
    if {![file exists $file]} {
        fail "no $file"
    }
}
puts "hold_classes: mode $mode, corner $corner, database $db_file, parasitics $spef_file"

# Read the corner's libraries
# The enable condition is dropped from the clock gates' GCLK arcs. With
# scan_en held at 1 the timer otherwise keeps only the conditional falling arc,
# and no rising edge reaches the gated flops in shift mode.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set patched 0
foreach library $::env($library_list) {
    if {[string match *SEQ*.lib $library]} {
        set source [open $library]
        set text [read $source]
        close $source
        incr patched [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$} $text {} text]
        set library $work_dir/[file tail $library]
        set target [open $library w]
        puts -nonewline $target $text
        close $target
    }
    read_liberty $library
}
if {$patched == 0} {
    fail "no clock gate arc condition found to drop in the $corner SEQ libraries"
}

# Read the routed design, its parasitics and the mode
read_db $db_file
set block [ord::get_db_block]
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file

# Check the parasitics
# Drivers whose net has no load carry no wire, so only loaded drivers count.
# A port, or a name that cannot be found, counts as loaded.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "no parasitic annotation report"
}
set loaded 0
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    set load_count 1
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
        set load_count 0
        if {$net ne "" && $net ne "NULL"} {
            set load_count [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
                [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
        }
    }
    if {$load_count > 0} {
        incr loaded
        if {$loaded <= 5} {
            puts "hold_classes: no parasitics on $name"
        }
    }
}
puts "hold_classes: $unannotated drivers without parasitics, $loaded of them loaded, $partial partly annotated"
if {$loaded > 0 || $partial > 0} {
    fail "the parasitics do not annotate the design"
}

# Check that every endpoint is constrained
sta::redirect_string_begin
check_setup -unconstrained_endpoints
set unconstrained [sta::redirect_string_end]
if {[regexp {There are (\d+) unconstrained endpoints} $unconstrained -> count]} {
    fail "$count unconstrained endpoints in mode $mode"
}

# Collect the macros and the registers at the ports
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [$inst getName] 1
    }
}

# Follow a port net through combinational cells to the flops it meets
proc port_flops {net direction depth} {
    global port_registers seen
    if {[dict exists $seen $net] || $depth > 12} {
        return
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
        if {($direction eq "forward" && ![$iterm isInputSignal]) ||
            ($direction eq "backward" && ![$iterm isOutputSignal])} {
            continue
        }
        set inst [$iterm getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
            if {![string match ICG* [[$inst getMaster] getName]]} {
                dict set port_registers [$inst getName] 1
            }
            continue
        }
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        foreach other [$inst getITerms] {
            set other_net [$other getNet]
            if {$other_net ne "NULL" && [[$other getMTerm] getSigType] eq "SIGNAL" &&
                (($direction eq "forward" && [$other isOutputSignal]) ||
                 ($direction eq "backward" && [$other isInputSignal]))} {
                port_flops $other_net $direction [expr {$depth + 1}]
            }
        }
    }
}
set port_registers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk cfg_clk scan_en}} {
        continue
    }
    set seen {}
    port_flops $net [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}] 0
}
puts "hold_classes: [dict size $macros] macros, [dict size $port_registers] registers at the ports"

# Sort an endpoint into its class
set lane_patterns {
    {(^|[./])u_lane_\d+/}
    {^u_feed_\d+/}
    {^u_channel_\d+/(read_capture|write_data)\M}
}
proc endpoint_class {pin} {
    global block macros port_registers lane_patterns
    if {[get_property $pin is_port]} {
        return [expr {[get_property $pin direction] eq "output" ? "port registers" : ""}]
    }
    set cell [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || $inst eq ""} {
        return ""
    }
    set inst_name [get_full_name $cell]
    if {[dict exists $macros [$inst getName]]} {
        return "SRAM pins"
    }
    if {[$inst findITerm CLK] eq "NULL"} {
        return ""
    }
    set pin_name [get_property $pin lib_pin_name]
    if {$pin_name in {SI SE}} {
        return "scan paths"
    }
    if {[regexp {(^|/)u_\w*sync/} $inst_name]} {
        return "synchronizers"
    }
    if {[dict exists $port_registers [$inst getName]]} {
        return "port registers"
    }
    if {![string match ICG* [[$inst getMaster] getName]]} {
        foreach pattern $lane_patterns {
            if {[regexp $pattern $inst_name]} {
                return "lane stages"
            }
        }
    }
    return "other"
}

# Time every hold endpoint
set path_ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
if {[llength $path_ends] == 0} {
    fail "no hold endpoints in mode $mode"
}
puts "hold_classes: [llength $path_ends] hold endpoints, worst [format %.1f [get_property [lindex $path_ends 0] slack]] ps"

# Classify each endpoint
set classes {{SRAM pins} {port registers} synchronizers {lane stages} {scan paths} other}
set count {}
set thin {}
set worst {}
foreach class $classes {
    dict set count $class 0
    dict set thin $class 0
}
set rows {}
set unclassified 0
foreach path_end $path_ends {
    set pin [get_property $path_end endpoint]
    set slack [get_property $path_end slack]
    set class [endpoint_class $pin]
    if {$class eq ""} {
        incr unclassified
        puts "hold_classes: cannot classify [get_full_name $pin]"
        continue
    }
    dict incr count $class
    if {$slack < $thin_ps} {
        dict incr thin $class
    }
    if {![dict exists $worst $class]} {
        dict set worst $class [list $slack [get_full_name $pin]]
    }
    if {[llength $rows] < $listed} {
        lappend rows [list $slack $class [get_full_name $pin] [get_full_name [get_property $path_end startpoint]]]
    }
}

# Print the worst endpoints
puts ""
puts [format "%-4s %9s  %-15s %s" rank "slack ps" class "endpoint <- startpoint"]
set rank 0
foreach row $rows {
    lassign $row slack class endpoint startpoint
    puts [format "%-4d %9.1f  %-15s %s <- %s" [incr rank] $slack $class $endpoint $startpoint]
}

# Print the worst slack of each class
puts ""
puts [format "%-15s %9s %9s %9s  %s" class endpoints "worst ps" "< $thin_ps" "worst endpoint"]
foreach class $classes {
    if {[dict exists $worst $class]} {
        lassign [dict get $worst $class] slack endpoint
        puts [format "%-15s %9d %9.1f %9d  %s" $class [dict get $count $class] $slack [dict get $thin $class] $endpoint]
    } else {
        puts [format "%-15s %9d %9s %9s  %s" $class 0 - - -]
    }
}
puts ""

if {$unclassified > 0} {
    fail "$unclassified endpoints fit no class"
}

# Hold every class to the floor
set short {}
foreach class $classes {
    if {![dict exists $worst $class]} {
        lappend short "$class has no endpoints"
    } elseif {[lindex [dict get $worst $class] 0] < $floor_ps} {
        lappend short [format "%s keeps %.1f ps" $class [lindex [dict get $worst $class] 0]]
    }
}
if {[llength $short] > 0} {
    fail "mode $mode at $corner, [join $short {, }], floor $floor_ps ps"
}
puts "hold_classes: PASS, mode $mode at $corner, every class keeps $floor_ps ps"
