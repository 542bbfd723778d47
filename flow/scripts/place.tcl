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
