# Scan chains traced through a netlist

proc fail {message} {
    puts "scan_chains: FAIL, $message"
    exit 1
}

set netlist [lindex $argv 0]
if {$netlist eq "" || ![file exists $netlist]} {
    fail "no netlist '$netlist'"
}

# Read the block's module
set file [open $netlist]
set text [read $file]
close $file
set start [string first "module gyeongju_pme " $text]
set header_end [string first ";" $text $start]
set end [string first "\nendmodule" $text $header_end]
if {$start < 0 || $header_end < 0 || $end < 0} {
    fail "no module gyeongju_pme in $netlist"
}
puts "scan_chains: $netlist"

# Index the loads that a chain can pass
# A net feeds the scan inputs on it and the outputs of the buffers and delay
# cells (BUF, HB) that it drives. An assignment counts as a buffer. The load
# cells of the clock tree have no output and are left out.
set instances 0
set scan_flops 0
foreach statement [split [string range $text [expr {$header_end + 1}] $end] ";"] {
    set statement [string trim $statement]
    if {$statement eq "" || [regexp {^(input|output|inout|wire)\s} $statement]} {
        continue
    }
    if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> target source]} {
        lappend feeds($source) [list net $target]
        continue
    }
    if {![regexp {^(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)$} $statement -> master inst connections]} {
        fail "unparsed statement: [string range $statement 0 80]"
    }
    incr instances
    set pins [dict create]
    foreach {match pin net} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $connections] {
        set net [string trim $net]
        if {$net ne ""} {
            dict set pins $pin $net
        }
    }
    if {[regexp {^(BUF|HB\d)} $master] && [dict exists $pins A] && [dict exists $pins Y]} {
        lappend feeds([dict get $pins A]) [list net [dict get $pins Y]]
    } elseif {[regexp {^SDF} $master]} {
        incr scan_flops
        if {![dict exists $pins QN]} {
            fail "scan flop $inst has no QN"
        }
        set output($inst) [dict get $pins QN]
        if {[dict exists $pins SI]} {
            lappend feeds([dict get $pins SI]) [list flop $inst]
        }
    }
}
puts "scan_chains: $instances instances, $scan_flops scan flops"

# List the scan inputs and scan outputs that a net reaches through buffers
proc reach {net} {
    set ends {}
    set nets [list $net]
    set visited 0
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {[regexp {^scan_out\[(\d+)\]$} $net -> index]} {
            lappend ends [list port $index]
        }
        if {[incr visited] > 10000} {
            fail "the buffers after $net form a loop"
        }
        if {![info exists ::feeds($net)]} {
            continue
        }
        foreach load $::feeds($net) {
            lassign $load kind target
            if {$kind eq "flop"} {
                lappend ends [list flop $target]
            } else {
                lappend nets $target
            }
        }
    }
    return $ends
}

# Trace each chain from scan_in to scan_out
set chains 9
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set net "scan_in\[$chain\]"
    set length 0
    while 1 {
        set ends [reach $net]
        if {[llength $ends] == 0} {
            fail "chain $chain is broken after $length flops, $net reaches no scan input and no scan_out"
        }
        if {[llength $ends] > 1} {
            fail "chain $chain forks after $length flops, $net reaches [join [lmap end $ends {lindex $end 1}] {, }]"
        }
        lassign [lindex $ends 0] kind target
        if {$kind eq "port"} {
            if {$target != $chain} {
                fail "chain $chain ends at scan_out\[$target\]"
            }
            break
        }
        if {[info exists chain_of($target)]} {
            fail "chain $chain reaches $target, which chain $chain_of($target) holds"
        }
        set chain_of($target) $chain
        incr length
        set net $output($target)
    }
    lappend lengths $length
    puts "scan_chains: chain $chain: $length flops"
}

# Judge the lengths
# Chains 0 to 7 shift on clk and chain 8 on cfg_clk.
set clk_chains 8
set clk_lengths [lsort -integer [lrange $lengths 0 [expr {$clk_chains - 1}]]]
set shortest [lindex $clk_lengths 0]
set longest [lindex $clk_lengths end]
if {$longest - $shortest > 1} {
    fail "the clk chains hold $shortest to $longest flops, more than one apart"
}
set total [tcl::mathop::+ {*}$lengths]
if {$total != $scan_flops} {
    fail "the chains hold $total flops, the netlist $scan_flops scan flops"
}
puts "scan_chains: PASS, $total scan flops in $chains chains, the clk chains $shortest to $longest flops"
