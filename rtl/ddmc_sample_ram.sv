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
  logic [31:0] macro_read_data;

  // selects off during scan shift
  assign select_n = ~select | scan_en;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (select_n),
    .web0   (~write_enable),
    .wmask0 (4'hF),
    .addr0  (address),
    .din0   (write_data),
    .dout0  (macro_read_data),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

  // The macro drives dout0 after the falling edge, so its output goes
  // straight into this register with no logic in between.
  always_ff @(posedge clk) begin
    read_data <= macro_read_data;
  end

endmodule
