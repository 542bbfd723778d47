# Fill, final database and layout views

# Zero the modification and access dates of a GDS file's library and
# structure headers, as KLayout does when told not to write them, so that a
# rebuild of the same layout writes the same bytes. Any file that does not
# read as one GDS library from header to end fails.
proc zero_gds_dates {path} {
    set channel [open $path rb]
    set data [read $channel]
    close $channel
    set size [string length $data]
    if {[binary scan $data SuSu length kind] != 2 || $kind != 0x0002} {
        error "finish: $path does not start with a GDS header record"
    }
    set pieces {}
    set from 0
    set libraries 0
    set structures 0
    set ended 0
    set i 0
    while {$i < $size} {
        if {[binary scan $data @${i}SuSu length kind] != 2 || $length < 4 || $i + $length > $size} {
            error "finish: $path has a malformed record at byte $i"
        }
        if {$kind == 0x0102 || $kind == 0x0502} {
            if {$length != 28} {
                error "finish: $path has a date record of $length bytes at byte $i"
            }
            lappend pieces [string range $data $from [expr {$i + 3}]] [binary format x24]
            set from [expr {$i + 28}]
            if {$kind == 0x0102} {
                incr libraries
            } else {
                incr structures
            }
        }
        incr i $length
        if {$kind == 0x0400} {
            set ended 1
            break
        }
    }
    if {!$ended || $libraries != 1} {
        error "finish: $path has $libraries library headers and [expr {$ended ? {an} : {no}}] end of library"
    }
    lappend pieces [string range $data $from end]
    set channel [open $path wb]
    foreach piece $pieces {
        puts -nonewline $channel $piece
    }
    close $channel
    return $structures
}

# Replace the date in a SPEF file's header with a fixed text, so that a
# rebuild of the same layout writes the same bytes
proc fix_spef_date {path} {
    set channel [open $path rb]
    set data [read $channel]
    close $channel
    if {![regexp -indices {\n\*DATE "[^"\n]*"} [string range $data 0 1023] where]} {
        error "finish: no *DATE line in the header of $path"
    }
    set data [string replace $data [expr {[lindex $where 0] + 1}] [lindex $where 1] {*DATE "not recorded"}]
    set channel [open $path wb]
    puts -nonewline $channel $data
    close $channel
}

# Read the routed design
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set output $::env(OUTPUT_PREFIX)
set platform $::env(PLATFORM_DIR)

# Fill the rows with plain fillers of every threshold voltage in use
# Decap cells carry M1 shapes that can break spacing to the routed wires,
# and each filler must match the implant of its neighbours.
set fillers {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^FILLER(xp5)?_ASAP7_75t_} [$master getName]]} {
            lappend fillers [$master getName]
        }
    }
}
filler_placement $fillers
check_placement -verbose

# Connect the supply pins of every cell added since the grid
global_connect

# Save the database and DEF before anything reads parasitics
write_db $output.odb
write_def $output.def
puts "finish: wrote $output.odb and $output.def"

# Write the netlist without physical-only cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $output.v
puts "finish: wrote $output.v"

# Collect the LEF and cell GDS files of the libraries in use
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
set gds_files {}
foreach lib [[ord::get_db] getLibs] {
    set name [$lib getName]
    set lef $platform/lef/$name.lef
    if {![file exists $lef]} {
        error "finish: no LEF for library $name"
    }
    lappend lef_files $lef
    if {[regexp {^(asap7sc7p5t_28_[A-Z]+)_1x_(\d+a)$} $name -> stem version]} {
        lappend gds_files $platform/gds/${stem}_$version.gds
    }
}

# Write the KLayout technology beside the DEF
# KLayout resolves the LEF paths from the DEF's folder, and a path that
# misses drops the vias with only a warning.
set def_dir [file dirname [file normalize $output.def]]
set technology $def_dir/klayout.lyt
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $platform/KLayout/asap7.lyt \
    --output $technology \
    --lef-files {*}$lef_files \
    --reference-dir $def_dir

# Stream the GDS with the platform's layer map
# The SRAM macros have no layout in the kit and stay empty cells.
puts "finish: streaming $output.gds"
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz \
    -rd design_name=[$block getName] \
    -rd in_def=[file normalize $output.def] \
    -rd in_files=[join $gds_files " "] \
    -rd seal_file= \
    -rd out_file=[file normalize $output.gds] \
    -rd tech_file=$technology \
    -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
set structures [zero_gds_dates $output.gds]
puts "finish: wrote $output.gds, dates zeroed in the library and $structures structure headers"

# Extract parasitics for the reports and the ECO stage
# ASAP7 has one set of extraction rules, so one SPEF serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $output.spef
fix_spef_date $output.spef
puts "finish: wrote $output.spef"
