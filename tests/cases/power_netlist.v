// Power table case: one clock buffer, one clock gate, a plain and a gated flop
module ddmc (clk, enable, data, out_plain, out_gated);
 input clk;
 input enable;
 input data;
 output out_plain;
 output out_gated;

 wire clk_leaf;
 wire clk_gated;
 wire data_n;

 sky130_fd_sc_hd__clkbuf_1 clk_leaf_buffer (.A(clk), .X(clk_leaf));
 sky130_fd_sc_hd__sdlclkp_4 \u_regfile.u_bank_gate.u_gate  (.CLK(clk_leaf), .GATE(enable), .SCE(1'b0), .GCLK(clk_gated));
 sky130_fd_sc_hd__inv_1 _000001_ (.A(data), .Y(data_n));
 sky130_fd_sc_hd__dfxtp_1 \u_regfile.plain$_DFF_P_  (.CLK(clk_leaf), .D(data_n), .Q(out_plain));
 sky130_fd_sc_hd__dfxtp_1 \u_regfile.gated$_DFF_P_  (.CLK(clk_gated), .D(data), .Q(out_gated));
endmodule
