module cacao_fec (clk, tx_in_data, tx_in_valid, tx_out_data, tx_out_valid);
 input clk;
 input [255:0] tx_in_data;
 input tx_in_valid;
 output [255:0] tx_out_data;
 output tx_out_valid;

 wire \u_tx.bit1_inverted ;
 wire \u_tx.stage1_q[1] ;

 // bit 0 has one stage
 SDFHx1_ASAP7_75t_R \u_tx.stage2_data[0]$_DFF_P_  (.CLK(clk),
    .D(tx_in_data[0]),
    .QN(tx_out_data[0]));
 // bit 1 has two stages and an inverter
 INVx2_ASAP7_75t_R extra_inverter (.A(tx_in_data[1]),
    .Y(\u_tx.bit1_inverted ));
 SDFHx1_ASAP7_75t_R \u_tx.stage1_data[1]$_DFF_P_  (.CLK(clk),
    .D(\u_tx.bit1_inverted ),
    .QN(\u_tx.stage1_q[1] ));
 SDFHx1_ASAP7_75t_R \u_tx.stage2_data[1]$_DFF_P_  (.CLK(clk),
    .D(\u_tx.stage1_q[1] ),
    .QN(tx_out_data[1]));
endmodule
