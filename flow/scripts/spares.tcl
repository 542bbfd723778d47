# Spare cells

# Each group holds the gates of a small metal-only fix. The kit has no 2:1
# mux, so AO22x1 with one of the inverters on its select serves as one.
set spare_gates {
    nand2_0 NAND2x1_ASAP7_75t_R simple
    nand2_1 NAND2x1_ASAP7_75t_R simple
    nor2_0 NOR2x1_ASAP7_75t_R simple
    nor2_1 NOR2x1_ASAP7_75t_R simple
    inv_0 INVx2_ASAP7_75t_R simple
    inv_1 INVx2_ASAP7_75t_R simple
    buf_0 BUFx2_ASAP7_75t_R simple
    aoi21_0 AOI21x1_ASAP7_75t_R complex
    oai21_0 OAI21x1_ASAP7_75t_R complex
    aoi22_0 AOI22x1_ASAP7_75t_R complex
    oai22_0 OAI22x1_ASAP7_75t_R complex
    mux2_0 AO22x1_ASAP7_75t_R complex
}

# Regions, the instance patterns that find them, and their groups in columns
# and rows. Each lane gets eight groups, because each holds almost a third of
# the logic, and the channels and the control strip get the rest.
set spare_regions {
    lane0 {g_two_lanes.u_lane_0/*} 4 2
    lane1 {g_two_lanes.u_lane_1/*} 4 2
    channel0 {u_channel_0/*} 1 3
    channel1 {u_channel_1/*} 1 3
    control {u_sequencer/* u_addr_gen/* u_regs/* u_cfg_port/*} 3 2
}

proc percentile {values fraction} {
    set sorted [lsort -integer $values]
    set index [expr {min([llength $sorted] - 1, int($fraction * [llength $sorted]))}]
    return [lindex $sorted $index]
}

set block [ord::get_db_block]
set db [ord::get_db]

# Connect the supplies of a new cell
# global_connect skips cells marked do-not-touch, so each spare is joined to
# the supply nets here, before it is marked.
set supply_nets [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
proc connect_supplies {inst} {
    global supply_nets
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {[dict exists $supply_nets $type]} {
            $iterm connect [dict get $supply_nets $type]
        }
    }
}
set spare_total 0
set tie_total 0

foreach {region patterns columns rows} $spare_regions {
    # Find the region's placed cells
    set points {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend points [$inst getLocation]
                break
            }
        }
    }
    if {[llength $points] < 100} {
        error "spares: region $region matches only [llength $points] cells"
    }

    # Bound the region by the 10th and 90th percentiles of its cells
    set xs {}
    set ys {}
    foreach point $points {
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
    }
    set x_low [percentile $xs 0.1]
    set x_high [percentile $xs 0.9]
    set y_low [percentile $ys 0.1]
    set y_high [percentile $ys 0.9]
    set tile_width [expr {($x_high - $x_low) / double($columns)}]
    set tile_height [expr {($y_high - $y_low) / double($rows)}]

    set group 0
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            # Put the group at the median cell of its tile
            set tile_x [expr {$x_low + $column * $tile_width}]
            set tile_y [expr {$y_low + $row * $tile_height}]
            set tile_xs {}
            set tile_ys {}
            foreach point $points {
                lassign $point x y
                if {$x >= $tile_x && $x < $tile_x + $tile_width && $y >= $tile_y && $y < $tile_y + $tile_height} {
                    lappend tile_xs $x
                    lappend tile_ys $y
                }
            }
            if {[llength $tile_xs] > 0} {
                set centre_x [percentile $tile_xs 0.5]
                set centre_y [percentile $tile_ys 0.5]
            } else {
                set centre_x [expr {int($tile_x + $tile_width / 2)}]
                set centre_y [expr {int($tile_y + $tile_height / 2)}]
            }

            # Make the group's tie cells and nets
            set prefix spare_${region}_$group
            foreach kind {simple complex} {
                set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] ${prefix}_tie_$kind]
                set net($kind) [odb::dbNet_create $block ${prefix}_low_$kind]
                [$tie findITerm L] connect $net($kind)
                $tie setLocation $centre_x $centre_y
                $tie setPlacementStatus PLACED
                connect_supplies $tie
                $tie setDoNotTouch 1
                incr tie_total
            }

            # Make the gates, inputs low and outputs open
            set offset 0
            foreach {name master_name kind} $spare_gates {
                set master [$db findMaster $master_name]
                set inst [odb::dbInst_create $block $master ${prefix}_$name]
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $net($kind)
                    }
                }
                $inst setLocation [expr {$centre_x + $offset}] $centre_y
                $inst setPlacementStatus PLACED
                connect_supplies $inst
                $inst setDoNotTouch 1
                set offset [expr {$offset + [$master getWidth]}]
                incr spare_total
            }
            foreach kind {simple complex} {
                $net($kind) setDoNotTouch 1
            }
            puts [format "spares: %-24s at (%.1f, %.1f) um" $prefix \
                [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y]]
            incr group
        }
    }
}
puts "spares: $spare_total gates and $tie_total tie cells"
