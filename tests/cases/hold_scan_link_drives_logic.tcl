# Deliberate fault: a scan link hold buffer that also drives a spare gate

set block [ord::get_db_block]

# Find a scan flop and a spare NAND gate
set scan_pin NULL
set spare_pin NULL
foreach inst [$block getInsts] {
    set pin [$inst findITerm SI]
    if {$scan_pin eq "NULL" && $pin ne "NULL" && [$pin getNet] ne "NULL"} {
        set scan_pin $pin
    }
    if {$spare_pin eq "NULL" && [string match spare_*nand* [$inst getName]]} {
        set spare_pin [$inst findITerm A]
    }
}
if {$scan_pin eq "NULL" || $spare_pin eq "NULL"} {
    puts "hold_buffers: FAIL, no scan input or spare gate to patch"
    exit 1
}

# Buffer the scan input and hang the spare gate on the buffered net
set number 0
while {[$block findInst scan_hold$number] ne "NULL"} {
    incr number
}
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R] scan_hold$number]
set net [odb::dbNet_create $block scan_hold_net$number]
set source [$scan_pin getNet]
$scan_pin disconnect
$scan_pin connect $net
[$buffer findITerm A] connect $source
[$buffer findITerm Y] connect $net
# The spare gates are do-not-touch in the layout; this copy in memory moves
# one all the same
[$spare_pin getInst] setDoNotTouch 0
[$spare_pin getNet] setDoNotTouch 0
$spare_pin disconnect
$spare_pin connect $net
puts "hold_buffers: scan_hold$number drives [[$scan_pin getInst] getName]/SI and [[$spare_pin getInst] getName]/A"
