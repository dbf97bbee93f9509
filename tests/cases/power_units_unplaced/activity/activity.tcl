set "::so::activity(clk_core)" {2.39976e+08 0.499991}
set "::so::activity(rec_ready)" {2.07859e+06 0.98398}
set "::so::activity(rst_n)" {18394.6 0.997164}
set "::so::activity(scan_en)" {0 0}
set "::so::activity(scan_in\[0\])" {0 0}
set "::so::activity(u_node.out_valid\$_DFF_P_.CLK)" {2.39976e+08 0.499991}
set "::so::activity(u_node.out_valid\$_DFF_P_.D)" {2.07859e+06 0.01602}
set "::so::activity(u_node.out_valid\$_DFF_P_.Q)" {2.07859e+06 0.01602}
