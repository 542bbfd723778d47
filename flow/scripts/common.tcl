# Shared stage helpers

set flow_dir $::env(FLOW_DIR)
set platform_dir $::env(PLATFORM_DIR)

# Threshold-voltage tags in the order of the settings, first one primary
proc vt_tags {} {
    set tags {}
    foreach vt $::env(ASAP7_USE_VT) {
        lappend tags [string map {VT ""} $vt]
    }
    return $tags
}

proc read_physical_libraries {} {
    global platform_dir
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach tag [vt_tags] {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    read_lef $platform_dir/lef/fakeram_256x64.lef
    read_lef $platform_dir/lef/fakeram_256x128.lef
}

# Read the slow corner only, which is where setup is judged through placement
proc read_timing_libraries {} {
    global platform_dir

    # Silence the kit's timing groups on output pins, which the timer ignores
    suppress_message STA 1212
    foreach tag [vt_tags] {
        foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${tag}VT_SS_nldm_*.lib*] {
            read_liberty $lib
        }
    }
    read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib
    read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib
}

proc load_stage {db} {
    global flow_dir platform_dir
    puts "load $db"
    read_db $flow_dir/$db
    read_timing_libraries
    read_sdc $::env(SDC_FILE)
    source $platform_dir/setRC.tcl
}

proc save_stage {db} {
    global flow_dir
    puts "save $db"
    write_db $flow_dir/$db
}

# Scan twin of a plain flop master, or an empty string for any other master
proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
        return SDFHx${drive}_ASAP7_75t_$vt
    }
    return ""
}

proc is_synchronizer_first_stage {inst_name} {
    return [regexp {/first_stage(\[\d+\])?\$} $inst_name]
}
