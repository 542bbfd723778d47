# Gyeongju-PME floorplan

source [file dirname [info script]]/common.tcl

read_physical_libraries
read_verilog $flow_dir/1_synth.v
link_design gyeongju_pme
set block [ord::get_db_block]

# Measure the netlist
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set twin [scan_twin [$master getName]]
    if {$twin ne "" && ![is_synchronizer_first_stage [$inst getName]]} {
        set twin_master [[ord::get_db] findMaster $twin]
        set twin_area [expr {[ord::dbu_to_microns [$twin_master getWidth]] * [ord::dbu_to_microns [$twin_master getHeight]]}]
        set scan_growth [expr {$scan_growth + $twin_area - $area}]
    }
}
puts [format "netlist: %.1f um2 of cells, %.1f um2 of scan growth, %.1f um2 in %d macros" \
    $cell_area $scan_growth $macro_area [llength $macros]]

# Size the core
# The core height is a whole number of 0.27 um rows. The margin below it is a
# multiple of both the row height and the 0.048 um M4 pitch, so that the pins
# of the macros flush with the south edge land on tracks.
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_area [expr {($cell_area + $scan_growth + $macro_area) / $utilization}]
set core_height [expr {0.27 * round(sqrt($core_area / 2.0) / 0.27)}]
set core_width [expr {2.0 * $core_height}]
set margin_y $::env(CORE_MARGIN)
set margin_x [expr {2.0 * $margin_y}]
set die_width [expr {$core_width + 2.0 * $margin_x}]
set die_height [expr {$core_height + 2.0 * $margin_y}]
puts [format "core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
    $core_width $core_height $die_width $die_height \
    [expr {100.0 * ($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Size the channels
# A channel holds its bank channel logic and about five hold buffers for every
# input pin of the banks that face it.
set halo $::env(MACRO_HALO)
set bank_master [[ord::get_db] findMaster fakeram_256x64]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set field_height [expr {2 * $bank_height}]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_[lindex [vt_tags] 0]]
set buffer_area [expr {[ord::dbu_to_microns [$buffer_master getWidth]] * [ord::dbu_to_microns [$buffer_master getHeight]]}]
set bank_inputs 0
foreach mterm [$bank_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        incr bank_inputs
    }
}
set channel_width $::env(CHANNEL_MIN_WIDTH)
foreach channel {0 1} {
    set logic_area 0.0
    foreach inst [$block getInsts] {
        if {[string match "u_channel_$channel/*" [$inst getName]] && ![[$inst getMaster] isBlock]} {
            set master [$inst getMaster]
            set logic_area [expr {$logic_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        }
    }
    set needed [expr {($logic_area + 4 * $bank_inputs * 5 * $buffer_area) / ($field_height * $::env(CHANNEL_DENSITY)) + 2 * $halo}]
    puts [format "channel %d: %.1f um2 of logic, %.1f um wide at %.0f%% density" \
        $channel $logic_area $needed [expr {100 * $::env(CHANNEL_DENSITY)}]]
    set channel_width [expr {max($channel_width, $needed)}]
}
set channel_width [expr {0.432 * ceil($channel_width / 0.432)}]

# Place the macro field
# West to east: bank stack 0 (pins east), channel 0, bank stack 1 (pins west),
# the table (pins east), its channel, bank stack 2 (pins east), channel 1 and
# bank stack 3 (pins west). Every macro is flush with the south core edge.
set macro_width [ord::dbu_to_microns [$bank_master getWidth]]
set field_width [expr {5 * $macro_width + 3 * $channel_width}]
set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set core_y [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set field_x [expr {0.432 * round(($core_x + ($core_width - $field_width) / 2.0) / 0.432)}]
set stack_x [list \
    $field_x \
    [expr {$field_x + $macro_width + $channel_width}] \
    [expr {$field_x + 3 * $macro_width + 2 * $channel_width}] \
    [expr {$field_x + 4 * $macro_width + 3 * $channel_width}]]
set table_x [expr {$field_x + 2 * $macro_width + $channel_width}]
puts [format "field %.2f um wide from x = %.2f, channels %.2f um" $field_width $field_x $channel_width]

# Leave a gap between the two banks of a stack. Abutted, the upper bank's
# lowest M4 pin sits 48 nm from the lower bank's M4 obstruction, which breaks
# M4 spacing. The gap is a whole number of rows and of M4 tracks.
set stack_gap 2.16

foreach inst $macros {
    set name [$inst getName]
    if {[regexp {^u_channel_(\d)/u_bank_(\d)/u_ram$} $name -> channel local]} {
        set bank [expr {4 * $channel + $local}]
        set stack [expr {$bank / 2}]
        set y [expr {$core_y + ($bank % 2) * ($bank_height + $stack_gap)}]
        set orientation [expr {$stack % 2 == 0 ? "MY" : "R0"}]
        place_macro -macro_name $name -location [list [lindex $stack_x $stack] $y] -orientation $orientation -exact
    } elseif {$name eq "u_table/u_ram"} {
        place_macro -macro_name $name -location [list $table_x $core_y] -orientation MY -exact
    } else {
        error "unexpected macro $name"
    }
}

# Cut rows and add taps
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_[lindex [vt_tags] 0] \
    -endcap_master TAPCELL_ASAP7_75t_[lindex [vt_tags] 0] \
    -halo_width_x $halo -halo_width_y $halo

# Place the pins
# Spread each group evenly over its own span of one edge, in port order.
proc place_edge_pins {ports edge from to} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set count [llength $ports]
    set pitch [expr {($to - $from) / max($count, 1)}]
    set index 0
    foreach port $ports {
        set offset [expr {$from + ($index + 0.5) * $pitch}]
        switch $edge {
            west {
                set layer M4
                set location [list [ord::dbu_to_microns [$die xMin]] [expr {0.048 * round($offset / 0.048) + 0.012}]]
            }
            east {
                set layer M4
                set location [list [ord::dbu_to_microns [$die xMax]] [expr {0.048 * round($offset / 0.048) + 0.012}]]
            }
            north {
                set layer M5
                set location [list [expr {0.048 * round($offset / 0.048) + 0.012}] [ord::dbu_to_microns [$die yMax]]]
            }
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size {0.024 0.024} -force_to_die_boundary
        incr index
    }
}

proc port_names {args} {
    set names {}
    foreach pattern $args {
        set group {}
        foreach port [get_ports $pattern] {
            lappend group [get_full_name $port]
        }
        lappend names {*}[lsort -dictionary $group]
    }
    return $names
}

set west_ports [port_names grid_in_valid grid_in_grant grid_in_data*]
set east_ports [port_names pot_out_valid pot_out_exp* pot_out_data*]
set core_ports [port_names clk rst_n]
set cfg_ports [port_names cfg_clk cfg_rst_n cfg_req cfg_we cfg_ack cfg_addr* cfg_wdata* cfg_rdata*]
set scan_ports [port_names scan_en scan_in* scan_out*]

# Stop on a port that no group names
set edge_count [llength [concat $west_ports $east_ports $core_ports $cfg_ports $scan_ports]]
if {$edge_count != [llength [get_ports *]]} {
    error "[expr {[llength [get_ports *]] - $edge_count}] ports have no edge"
}

set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
place_edge_pins $west_ports west 2.0 [expr {$die_height - 2.0}]
place_edge_pins $east_ports east 2.0 [expr {$die_height - 2.0}]
place_edge_pins $cfg_ports north [expr {0.05 * $die_width}] [expr {0.45 * $die_width}]
place_edge_pins $core_ports north [expr {0.48 * $die_width}] [expr {0.52 * $die_width}]
place_edge_pins $scan_ports north [expr {0.55 * $die_width}] [expr {0.95 * $die_width}]

save_stage 2_floorplan.odb
