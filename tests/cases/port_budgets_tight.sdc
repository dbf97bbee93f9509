# Drain inputs budgeted far below what the top takes, must fail at every instance
set_input_delay -clock clk_core -max 3.0 [get_ports {drain_valid[*] drain_hit[*]}]
