# Gyeongju-PME scan insertion

source [file dirname [info script]]/common.tcl

load_stage 3_pdn.odb
set block [ord::get_db_block]
set_dont_use $::env(PLACE_DONT_USE)

# Record each flop's clock
# Take them before the swap, because the timer does not follow instances that
# odb creates.
set flop_clock {}
foreach clock {clk cfg_clk} {
    foreach register [all_registers -clock $clock -edge_triggered] {
        dict set flop_clock [[sta::sta_to_db_inst $register] getName] $clock
    }
}

# Swap the flops
# The twin is created under the old name with the old connections, because
# odb cannot swap a master whose pins differ. Synchronizer first stages stay
# plain flops so that no scan path enters them.
set scan_en_net [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
        continue
    }
    set name [$inst getName]
    if {[is_synchronizer_first_stage $name]} {
        incr kept
        continue
    }
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_en_net
    incr swapped
}
global_connect
puts "swapped $swapped flops, kept $kept synchronizer first stages"

# Place roughly for stitching
global_placement -skip_io -density $::env(PLACE_DENSITY)

# Sort the scan flops of each clock
proc scan_flops_of {clock} {
    global block flop_clock
    set flops {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match SDFH* [[$inst getMaster] getName]] && [dict exists $flop_clock $name] &&
            [dict get $flop_clock $name] eq $clock} {
            lappend flops $inst
        }
    }
    return $flops
}

# Order the flops along vertical stripes, north and south in turn, so that a
# chain cut from the order stays in one part of the die.
proc snake_order {flops} {
    set stripe 10.0
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set column [expr {int([ord::dbu_to_microns $x] / $stripe)}]
        set height [ord::dbu_to_microns $y]
        if {$column % 2} {
            set height [expr {-$height}]
        }
        lappend keyed [list $column $height $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

set core_flops [snake_order [scan_flops_of clk]]
set control_flops [snake_order [scan_flops_of cfg_clk]]

# Stop on a flop that is on neither clock or on both
set all_scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr all_scan_flops
    }
}
if {[llength $core_flops] + [llength $control_flops] != $all_scan_flops} {
    error "scan flops: [llength $core_flops] on clk and [llength $control_flops] on cfg_clk, but $all_scan_flops in all"
}

# Cut the clk flops into eight chains
set chains {}
set count [llength $core_flops]
for {set chain 0} {$chain < 8} {incr chain} {
    set first [expr {$chain * $count / 8}]
    set last [expr {($chain + 1) * $count / 8 - 1}]
    lappend chains [lrange $core_flops $first $last]
}
lappend chains $control_flops

# Stitch each chain from its scan_in port to its scan_out port
set chain 0
foreach flops $chains {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]

    # Connect the input port
    set source_net [$scan_in getNet]
    if {$source_net eq "NULL"} {
        set source_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $source_net
    }

    # Link each flop to the next
    foreach inst $flops {
        [$inst findITerm SI] connect $source_net
        set output [$inst findITerm QN]
        set source_net [$output getNet]
        if {$source_net eq "NULL"} {
            set source_net [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $source_net
        }
    }

    # Move the output port from its tie cell to the last flop
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$tie_net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            set ties [lsort -unique [lmap iterm [$tie_net getITerms] {$iterm getInst}]]
            odb::dbNet_destroy $tie_net
            foreach tie $ties {
                odb::dbInst_destroy $tie
            }
        }
    }
    $scan_out connect $source_net

    puts "chain $chain: [llength $flops] flops"
    incr chain
}

save_stage 4_scan.odb
