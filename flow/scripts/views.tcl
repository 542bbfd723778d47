# Hand-off views

set view $::env(VIEW)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

# Write the physical views from one session
if {$view eq "abstract"} {
    read_db $::env(INPUT_DB)
    set design [[ord::get_db_block] getName]

    # Write the abstract and the scan-inserted netlist
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $views_dir/$design.v

    # Copy the layout and the constraints
    file copy -force $::env(INPUT_GDS) $views_dir/$design.gds
    foreach sdc $::env(HANDOFF_SDC) {
        file copy -force $sdc $views_dir/[file tail $sdc]
    }

    # Extract last, since extraction changes the wires in memory
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $views_dir/$design.spef
    puts "views: wrote LEF, netlist, GDS, SDC and SPEF in $views_dir"
    exit
}

# Write one corner's Liberty model
# One corner a session, because with both loaded every model gets the slow
# clock-to-output, which hides hold misses at the chip level.
switch -- $view {
    slow {
        set libraries $::env(SLOW_LIBS)
        set suffix ss
    }
    fast {
        set libraries $::env(FAST_LIBS)
        set suffix ff
    }
    default {
        error "views: unknown view $view"
    }
}
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $libraries {
    read_liberty $library
}
read_db $::env(INPUT_DB)
set design [[ord::get_db_block] getName]

# Read the constraints without their driving cell
# write_timing_model counts the port driver into every arc, which would
# credit the chip level with 25 ps of clock-to-output that it does not see.
set source [open $::env(SDC_FILE)]
set lines [split [string map [list "\\\n" " "] [read $source]] "\n"]
close $source
set model_sdc $views_dir/$design.model.sdc
set target [open $model_sdc w]
foreach line $lines {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
        puts $target $line
    }
}
close $target
set ::clock_tree_built 1
read_sdc $model_sdc
read_spef $views_dir/$design.spef

write_timing_model -library_name ${design}_$suffix -cell_name $design $views_dir/${design}_$suffix.lib
puts "views: wrote $views_dir/${design}_$suffix.lib"
