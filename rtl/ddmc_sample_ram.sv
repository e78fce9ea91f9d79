// Sample SRAM: port 0 for fill writes and pass reads, port 1 unused
module ddmc_sample_ram (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        select,
  input  logic        write_enable,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,

  // data two cycles after the read request
  output logic [31:0] read_data
);

  logic        select_n;
  logic        port0_clk;
  logic        accessed;
  logic        read_clk;
  logic [31:0] macro_read_data;

  // selects off during scan shift
  assign select_n = ~select | scan_en;

  // The macro is clocked only in a cycle that accesses it. Its gate has no
  // test enable, because the select is already off in shift and no flop
  // sits behind it.
  ddmc_clock_gate u_port0_gate (
    .clk         (clk),
    .enable      (~select_n),
    .test_enable (1'b0),
    .gated_clk   (port0_clk)
  );

  // Port 1 gets no clock at all.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (port0_clk),
    .csb0   (select_n),
    .web0   (~write_enable),
    .wmask0 (4'hF),
    .addr0  (address),
    .din0   (write_data),
    .dout0  (macro_read_data),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

  // read register, loaded in the cycle after an access
  always_ff @(posedge clk) begin
    accessed <= ~select_n;
  end

  ddmc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (accessed),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // The macro drives dout0 after the falling edge, so its output goes
  // straight into this register with no logic in between. Between
  // accesses dout0 holds, so the register holds too.
  always_ff @(posedge read_clk) begin
    read_data <= macro_read_data;
  end

endmodule
