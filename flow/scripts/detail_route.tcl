# Detailed routing
# A process of its own, from the globally routed database (see route.tcl).
# The routing layers come with the database.

read_db $::env(GLOBAL_ROUTE_DB)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
# Route in detail
puts "route: detailed routing"
detailed_route \
    -output_drc $report_dir/route_drc.rpt \
    -output_maze $report_dir/maze.log \
    -drc_report_iter_step 5 \
    -verbose 1

# Check antennas again on the real wires
set antenna_nets [check_antennas -report_file $report_dir/antenna_detailed.rpt]
if {$antenna_nets > 0} {
    error "route: $antenna_nets nets break the antenna rules after detailed routing"
}

# Count the router's remaining violations
set violations 0
if {[file exists $report_dir/route_drc.rpt]} {
    set report [open $report_dir/route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
}
puts "route: $violations detailed routing violations"

# Save the routed design
write_db $::env(OUTPUT_DB)
puts "route: wrote $::env(OUTPUT_DB)"
