# Deliberate fault: every standard cell swapped to its SLVT twin

read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} twin_name]} {
        set twin [[ord::get_db] findMaster $twin_name]
        if {$twin ne "NULL"} {
            # The spare gates are do-not-touch in the layout; this copy in
            # memory swaps them too
            $inst setDoNotTouch 0
            $inst swapMaster $twin
            incr swapped
        }
    }
}
puts "vt_share: $swapped cells swapped to SLVT"
