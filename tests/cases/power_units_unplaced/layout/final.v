module rop_partition (clk_core,
    rec_ready,
    rec_valid,
    rst_n,
    scan_en,
    scan_in,
    scan_out);
 input clk_core;
 input rec_ready;
 output rec_valid;
 input rst_n;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire _00001_;
 wire net1;
 wire \u_node.out_valid ;

 sg13g2_inv_1 _00002_ (.Y(_00001_),
    .A(rec_ready));
 sg13g2_sdfrbpq_1 \u_node.out_valid$_DFF_P_  (.Q(\u_node.out_valid ),
    .CLK(clk_core),
    .RESET_B(rst_n),
    .SCD(scan_in[0]),
    .D(_00001_),
    .SCE(scan_en));
 sg13g2_buf_1 output1 (.A(\u_node.out_valid ),
    .X(rec_valid));
 sg13g2_inv_1 spare_inverter (.A(\u_node.out_valid ),
    .Y(net1));
 sg13g2_buf_1 output2 (.A(net1),
    .X(scan_out[0]));
endmodule
