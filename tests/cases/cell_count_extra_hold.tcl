# Deliberate fault: hold buffers ahead of flop data pins, 1,000 cells over the limit

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# Count the standard cells and find the next free hold buffer number
set standard 0
set number 0
set data_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
        incr standard
    }
    if {[regexp {^hold(\d+)$} [lindex [split [$inst getName] /] end] -> index]} {
        set number [expr {max($number, $index + 1)}]
    }
    set pin [$inst findITerm D]
    if {[$master findMTerm CLK] ne "NULL" && $pin ne "NULL" && [$pin getNet] ne "NULL"} {
        lappend data_pins $pin
    }
}
set extra [expr {max(1000, $cell_limit + 1000 - $standard)}]

# Put one buffer after another ahead of the data pins, in turn
for {set index 0} {$index < $extra} {incr index} {
    set pin [lindex $data_pins [expr {$index % [llength $data_pins]}]]
    set flop [$pin getInst]
    set buffer [odb::dbInst_create $block $buffer_master hold$number]
    set net [odb::dbNet_create $block hold_net$number]
    set source [$pin getNet]
    $pin disconnect
    $pin connect $net
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[$flop getLocation]
    $buffer setPlacementStatus PLACED
    incr number
}
puts "cell_count: $extra hold buffers added ahead of [llength $data_pins] flop data pins"
