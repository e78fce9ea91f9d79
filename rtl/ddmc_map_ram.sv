// Map SRAM: port 0 writes, port 1 reads, read data registered at the macro
module ddmc_map_ram (
  input  logic        clk,
  input  logic        scan_en,

  // port 0, write only
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,

  // port 1, read only; data two cycles after the request
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data
);

  logic        write_select_n;
  logic        read_select_n;
  logic        port0_clk;
  logic        port1_clk;
  logic        read_done;
  logic        read_clk;
  logic [31:0] macro_read_data;

  // selects off during scan shift
  assign write_select_n = ~write_enable | scan_en;
  assign read_select_n = ~read_enable | scan_en;

  // Each port is clocked only in a cycle that accesses it. The gates have
  // no test enable, because the selects are already off in shift and no
  // flop sits behind them.
  ddmc_clock_gate u_port0_gate (
    .clk         (clk),
    .enable      (~write_select_n),
    .test_enable (1'b0),
    .gated_clk   (port0_clk)
  );

  ddmc_clock_gate u_port1_gate (
    .clk         (clk),
    .enable      (~read_select_n),
    .test_enable (1'b0),
    .gated_clk   (port1_clk)
  );

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (port0_clk),
    .csb0   (write_select_n),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (),
    .clk1   (port1_clk),
    .csb1   (read_select_n),
    .addr1  (read_address),
    .dout1  (macro_read_data)
  );

  // read register, loaded in the cycle after a read
  always_ff @(posedge clk) begin
    read_done <= ~read_select_n;
  end

  ddmc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // The macro drives dout1 after the falling edge, so its output goes
  // straight into this register with no logic in between. Between reads
  // dout1 holds, so the register holds too.
  always_ff @(posedge read_clk) begin
    read_data <= macro_read_data;
  end

endmodule
