# Move grid_in_valid to the north edge, which the floorplan check must refuse
set die [[ord::get_db_block] getDieArea]
place_pin -pin_name grid_in_valid -layer M5 -location [list 10.012 [ord::dbu_to_microns [$die yMax]]] -pin_size {0.024 0.024} -force_to_die_boundary
