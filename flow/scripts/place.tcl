# Gyeongju-PME placement

source [file dirname [info script]]/common.tcl

if {$::env(PLACE_STEP) eq "global"} {
    load_stage 4_scan.odb
    set_dont_use $::env(PLACE_DONT_USE)

    # Buffer the ports
    # buffer_ports skips scan_en because case analysis holds it, so it gets
    # its own buffer to keep one buffer behind every switching port.
    buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
    set scan_en_net [[[ord::get_db_block] findBTerm scan_en] getNet]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$scan_en_net getName]] \
        -buffer_name scan_en_input -net_name scan_en_buffered

    # Fence each lane feed beside the field on its lane's side
    # Left free, the placer put both feeds in channel 1 and lane 0's operands
    # crossed the field in stage 3. Fenced at the field's edge, each feed takes
    # the whole crossing in stage 2. The fences are made here, after scan, so
    # that they hold the scan flops.
    set block [ord::get_db_block]
    set field_west [[$block getCoreArea] xMax]
    set field_east [[$block getCoreArea] xMin]
    set field_top [[$block getCoreArea] yMin]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            set field_west [expr {min($field_west, [$box xMin])}]
            set field_east [expr {max($field_east, [$box xMax])}]
            set field_top [expr {max($field_top, [$box yMax])}]
        }
    }
    set field_bottom [[$block getCoreArea] yMin]
    set field_height [ord::dbu_to_microns [expr {$field_top - $field_bottom}]]
    set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
    foreach lane {0 1} {
        set members {}
        set area 0.0
        foreach inst [$block getInsts] {
            if {[string match "u_feed_$lane/*" [$inst getName]]} {
                lappend members $inst
                set master [$inst getMaster]
                set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
            }
        }
        set width [ord::microns_to_dbu [expr {0.432 * ceil($area / ($field_height * $::env(FEED_DENSITY)) / 0.432)}]]
        if {$lane == 0} {
            set x_high [expr {$field_west - $halo}]
            set x_low [expr {$x_high - $width}]
        } else {
            set x_low [expr {$field_east + $halo}]
            set x_high [expr {$x_low + $width}]
        }
        set region [odb::dbRegion_create $block feed_$lane]
        $region setRegionType EXCLUSIVE
        odb::dbBox_create $region $x_low $field_bottom $x_high $field_top
        set group [odb::dbGroup_create $region feed_$lane]
        foreach inst $members {
            $group addInst $inst
        }
        puts [format "place: feed %d, %d cells, %.1f um2, fenced in x %.2f to %.2f" $lane [llength $members] $area \
            [ord::dbu_to_microns $x_low] [ord::dbu_to_microns $x_high]]
    }

    # Place globally
    global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
    global_connect
    estimate_parasitics -placement
    report_worst_slack -max -digits 1
    report_tns -digits 1
    save_stage 5_1_global_place.odb
} else {
    load_stage 5_1_global_place.odb
    set_dont_use $::env(PLACE_DONT_USE)

    # Add the spare cells among the placed logic
    source [file dirname [info script]]/spares.tcl
    estimate_parasitics -placement

    # Repair slew, load and fanout
    repair_design -slew_margin 20 -cap_margin 20
    report_worst_slack -max -digits 1

    # Repair setup
    repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -repair_tns 100 -skip_last_gasp
    report_worst_slack -max -digits 1
    report_tns -digits 1

    # Legalize
    detailed_placement
    optimize_mirroring
    check_placement -verbose
    global_connect

    # Report
    estimate_parasitics -placement
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_checks -path_delay max -group_path_count 5 -format end
    report_checks -path_delay max -fields {fanout input_pin} -digits 1
    report_design_area
    save_stage 5_2_place.odb
}
