# Gyeongju-PME sign-off limits, from the specification
kind = "block"
kit = "asap7"

# planned size ceiling: twice the corrected 39,000-cell estimate
# (48,000 was the first estimate; two lanes, the largest lane count, place
# about 39,000 cells)
cells = 78000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# macro power for the static drop: 3 mW per grid bank, 4 mW for the influence table
[power]
macro_mw = { fakeram_256x64 = 3.0, fakeram_256x128 = 4.0 }

# core clock, 1.067 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.937
uncertainty_ns = [0.008, 0.028]

# control clock, 250 MHz, asynchronous to clk
[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.028]

# scan shift at 100 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# grid input stream and its grant, spreading unit abutting west
[[timing.port]]
name = ["grid_in_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# potential output stream, interpolation unit abutting east
[[timing.port]]
name = ["pot_out_*"]
modes = ["func"]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# control port, distant configuration fabric
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 2.2]
output_ns = [0.0, 2.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

# every other port in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

# convolution time, first input beat to last output beat
[[goal]]
figure = "bench_conv_cycles"
max = 30000

[[goal]]
figure = "bench_max_conv_cycles"
max = 30000

# last input beat to first output beat, one fixed count
[[goal]]
figure = "bench_max_turnaround_cycles"
max = 27500

[[goal]]
figure = "turnaround_spread_cycles"
value = "bench_max_turnaround_cycles - bench_min_turnaround_cycles"
max = 0

# frozen outline at RTL freeze: die 217.08 x 108.54 um, 54% utilization
[[goal]]
figure = "die_area_um2"
max = 23563

# outline twice as wide as it is tall
[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.99
max = 2.01
