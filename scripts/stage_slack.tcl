# Lane stage slack table

# Match the registers that end each balanced stage by instance name
source flow/scripts/lane_stages.tcl
set stages $lane_stages
set spread_limit $lane_spread_limit

# Read the slow corner
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env(SLOW_LIBS) {
    read_liberty $library
}

# Read the routed design and its parasitics
read_db $::env(INPUT_DB)
# Keep the clocks ideal on a placed design, which has no tree yet
set ::clock_tree_built [expr {$::env(SLOW_SPEF) ne "placement"}]
read_sdc $::env(SDC_FILE)
# Estimate the wires of a placed design when asked, to judge it before routing
if {$::env(SLOW_SPEF) eq "placement"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    puts "stage_slack: wires estimated from placement"
} else {
    if {![file exists $::env(SLOW_SPEF)]} {
        error "stage_slack: no parasitics ($::env(SLOW_SPEF))"
    }
    read_spef $::env(SLOW_SPEF)
    puts "stage_slack: read $::env(SLOW_SPEF)"
}

# Sort the functional data pins of the registers into stages
# The scan inputs and enables are left out.
set data_pins [all_registers -edge_triggered -data_pins]
foreach {stage patterns} $stages {
    set members($stage) {}
}
set functional 0
foreach pin $data_pins {
    set name [get_full_name $pin]
    if {![string match */D $name]} {
        continue
    }
    incr functional
    foreach {stage patterns} $stages {
        foreach pattern $patterns {
            if {[regexp $pattern $name]} {
                lappend members($stage) $pin
            }
        }
    }
}
puts "stage_slack: $functional register data inputs"

# Find the worst setup slack of each stage
set failed 0
set slacks {}
set format "%-6s %10s %12s  %s"
puts ""
puts [format $format stage registers "worst ps" "worst endpoint"]
foreach {stage patterns} $stages {
    if {[llength $members($stage)] == 0} {
        puts [format $format $stage 0 - "no register matches"]
        set failed 1
        continue
    }
    set worst ""
    set worst_pin ""
    foreach pin $members($stage) {
        set slack [get_property $pin slack_max]
        if {$slack eq "" || [string match *INF* $slack]} {
            continue
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_pin [get_full_name $pin]
        }
    }
    if {$worst eq ""} {
        puts [format $format $stage [llength $members($stage)] - "no constrained endpoint"]
        set failed 1
        continue
    }
    lappend slacks $worst
    puts [format "%-6s %10d %12.1f  %s" $stage [llength $members($stage)] $worst $worst_pin]
}

# Judge the spread of stages 2 to 10
if {[llength $slacks] > 0} {
    set spread [expr {[tcl::mathfunc::max {*}$slacks] - [tcl::mathfunc::min {*}$slacks]}]
    puts ""
    puts [format "stage_slack: spread %.1f ps, limit %.1f ps" $spread $spread_limit]
    if {$spread > $spread_limit} {
        set failed 1
    }
}
if {$failed} {
    puts "stage_slack: FAIL"
    exit 1
}
puts "stage_slack: PASS"
