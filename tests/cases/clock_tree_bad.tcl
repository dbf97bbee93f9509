# The first cell of the last instance's clock tree made 1 ns slower.
set net [get_nets [lindex $::flat_instances end]/clk_core]
set root [get_property [lindex [get_pins -of_objects $net -filter "direction == input"] 0] instance]
set input [lindex [get_pins -of_objects $root -filter "direction == input"] 0]
set output [lindex [get_pins -of_objects $root -filter "direction == output"] 0]
set_assigned_delay -cell -from $input -to $output 1.0
puts "clock tree root [get_full_name $root] 1 ns slower"
