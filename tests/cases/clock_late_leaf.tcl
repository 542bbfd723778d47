# Deliberate fault: one clk register clock pin 200 ps late at slow

set pin [lindex [all_registers -clock clk -clock_pins] 0]
set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
set_assigned_delay -net -scene slow -from $driver -to $pin 200
puts "clock_report: the wire from [get_full_name $driver] to [get_full_name $pin] set to 200 ps at slow"
