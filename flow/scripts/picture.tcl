# Layout and congestion dump for the pictures

source [file dirname [info script]]/common.tcl

read_db $flow_dir/$::env(PICTURE_DB)
set block [ord::get_db_block]
set dump [open $::env(PICTURE_DUMP) w]

proc box_text {box} {
    return [format "%.3f %.3f %.3f %.3f" \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Outline and cells by unit
puts $dump "die [box_text [$block getDieArea]]"
puts $dump "core [box_text [$block getCoreArea]]"
# Fill is left out, so that a routed database shows its logic
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        continue
    }
    if {[[$inst getMaster] isBlock]} {
        set group macro
    } else {
        switch -glob $name {
            g_two_lanes.u_lane_0/* - g_one_lane.u_lane_0/* {set group lane_0}
            g_two_lanes.u_lane_1/* {set group lane_1}
            u_feed_* {set group feed}
            u_channel_* {set group channel}
            u_grid_in/* - u_pot_out/* {set group staging}
            u_sequencer/* - u_addr_gen/* - u_regs/* - u_cfg_port/* - u_exponent/* - u_*reset_sync/* {set group control}
            TAP_* - PHY_* {set group tap}
            spare_* {set group spare}
            default {set group other}
        }
    }
    puts $dump "$group [box_text [$inst getBBox]]"
}

# Global routing usage
# Count the nets whose guides cover each gcell on each layer and compare the
# count with the tracks that the gcell offers on that layer.
if {[info exists ::env(PICTURE_ROUTE)] && $::env(PICTURE_ROUTE)} {
    read_timing_libraries
    read_sdc $::env(SDC_FILE)
    source $platform_dir/setRC.tcl
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
    global_route -allow_congestion -verbose -congestion_report_file $::env(PICTURE_DUMP).congestion.rpt

    set gcell [ord::microns_to_dbu 1.08]
    set usage {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set seen {}
        foreach guide [$net getGuides] {
            set layer [[$guide getLayer] getName]
            set box [$guide getBox]
            for {set x [expr {[$box xMin] / $gcell}]} {$x * $gcell < [$box xMax]} {incr x} {
                for {set y [expr {[$box yMin] / $gcell}]} {$y * $gcell < [$box yMax]} {incr y} {
                    dict set seen "$layer $x $y" 1
                }
            }
        }
        foreach key [dict keys $seen] {
            dict incr usage $key
        }
    }
    dict for {key count} $usage {
        puts $dump "usage $key $count"
    }
}
close $dump
