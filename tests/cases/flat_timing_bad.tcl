# Every path into the first partition instance must arrive within 1 ns, far less than it takes.
set pins [flat_instance_pins [lindex $::flat_instances 0] input]
set_max_delay 1.0 -through $pins
