# Move one register of lane 0's feed into the middle of the core
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match "u_feed_0/*DFF*" [$inst getName]]} {
        $inst setLocation [ord::microns_to_dbu 100.0] [ord::microns_to_dbu 95.0]
        puts "moved [$inst getName] out of its fence"
        break
    }
}
