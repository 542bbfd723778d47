# Threshold-voltage share of the placed cells

set db_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : ""}]
set limit_pct 35.0
if {$db_file eq "" || ![file exists $db_file]} {
    puts "vt_share: FAIL, no database given or found: '$db_file'"
    exit 1
}
read_db $db_file
set block [ord::get_db_block]

# Apply a deliberate fault when asked, to show that the check fails
if {[info exists ::env(CHECK_PATCH)]} {
    puts "vt_share: applying $::env(CHECK_PATCH)"
    source $::env(CHECK_PATCH)
}

# Count standard cells by flavour, leaving out fill, taps and macros
set counts [dict create R 0 L 0 SL 0]
set total 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
        puts "vt_share: FAIL, cell [$inst getName] of [$master getName] has no flavour"
        exit 1
    }
    dict incr counts $flavour
    incr total
}
if {$total == 0} {
    puts "vt_share: FAIL, no standard cells in $db_file"
    exit 1
}

# Report and judge the SLVT share
foreach flavour {R L SL} {
    puts [format "vt_share: %-2s %6d cells %5.1f%%" $flavour [dict get $counts $flavour] \
        [expr {100.0 * [dict get $counts $flavour] / $total}]]
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $limit_pct} {
    puts [format "vt_share: FAIL, SLVT is %.1f%% of %d cells, above %.0f%%" $share $total $limit_pct]
    exit 1
}
puts [format "vt_share: PASS, SLVT is %.1f%% of %d cells, at most %.0f%%" $share $total $limit_pct]
