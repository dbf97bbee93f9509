# Drain inputs budgeted 0.02 ns over the latest that this layout gives (4.851 ns at u_part0, slow),
# must fail on the margin
set_input_delay -clock clk_core -max 4.87 [get_ports {drain_valid[*] drain_hit[*]}]
