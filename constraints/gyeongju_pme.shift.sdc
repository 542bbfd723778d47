# Gyeongju-PME scan shift constraints (ps, fF)

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they get twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Mode
# Hold scan_en on, which opens every clock gate and selects the scan inputs
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Ports on clk
set core_inputs [get_ports {rst_n scan_en grid_in_valid grid_in_data[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$clk_outside -max 3000 $core_inputs
set_input_delay {*}$clk_outside -min 0 $core_inputs
set core_outputs [get_ports {grid_in_grant pot_out_valid pot_out_data[*] pot_out_exp[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$clk_outside -max 3000 $core_outputs
set_output_delay {*}$clk_outside -min 0 $core_outputs

# Ports on cfg_clk
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*] cfg_rst_n scan_in[8]}]
set_input_delay {*}$cfg_outside -max 3000 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*] scan_out[8]}]
set_output_delay {*}$cfg_outside -max 3000 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# Reset pins
set core_reset_stage [get_pins u_core_reset_sync/first_stage*/D]
set cfg_reset_stages [get_pins {u_cfg_reset_sync/first_stage*/D u_core_cfg_reset_sync/first_stage*/D}]

# rst_n is asynchronous and reaches only its synchronizer. Bound it to its input
# delay plus the functional clk period of 937 ps.
set_max_delay 3937 -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_stage
# The synchronizer absorbs any arrival time, so hold is not checked
set_false_path -hold -from [get_ports rst_n] -to $core_reset_stage

# cfg_rst_n is asynchronous and reaches only its two synchronizers. Bound it to
# its input delay plus the functional clk period of 937 ps, which keeps the two in step.
set_max_delay 3937 -ignore_clock_latency -from [get_ports cfg_rst_n] -to $cfg_reset_stages
# The synchronizers absorb any arrival time, so hold is not checked
set_false_path -hold -from [get_ports cfg_rst_n] -to $cfg_reset_stages

# Control port crossings
set request_sync [get_pins u_cfg_port/u_request_sync/first_stage*/D]
# The request level enters clk through a two-flop synchronizer. Keep the
# functional bound of 937 ps.
set_max_delay 937 -ignore_clock_latency -from [get_clocks cfg_clk] -to $request_sync
# The synchronizer absorbs any arrival time, so hold is not checked
set_false_path -hold -from [get_clocks cfg_clk] -to $request_sync

set acknowledge_sync [get_pins u_cfg_port/u_acknowledge_sync/first_stage*/D]
# The acknowledge level enters cfg_clk through a two-flop synchronizer. Keep the
# functional bound of 937 ps.
set_max_delay 937 -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_sync
# The synchronizer absorbs any arrival time, so hold is not checked
set_false_path -hold -from [get_clocks clk] -to $acknowledge_sync

set held_fields [get_pins u_cfg_port/held_*/CLK]
set copied_fields [get_pins {u_cfg_port/access_write*/D u_cfg_port/access_address*/D}]
# The request fields are held for the whole handshake and copied two clk cycles
# after the request level is seen. Keep the functional bound of 937 ps.
set_max_delay 937 -ignore_clock_latency -from $held_fields -to $copied_fields
# The fields are stable whenever they are copied, so hold is not checked
set_false_path -hold -from $held_fields -to $copied_fields

set read_data [get_pins u_cfg_port/core_read_data*/CLK]
set returned_data [get_pins u_cfg_port/cfg_rdata*/D]
# The read data stay fixed for the whole acknowledge, and no reset clears them.
# Keep the functional bound of 937 ps.
set_max_delay 937 -ignore_clock_latency -from $read_data -to $returned_data
# The data are stable whenever they are sampled, so hold is not checked
set_false_path -hold -from $read_data -to $returned_data
