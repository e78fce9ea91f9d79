// Two-stage synchronizer of one level signal
module ddmc_sync_bit (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic sync_stage_1;
  logic sync_stage_2;

  always_ff @(posedge clk) begin
    sync_stage_1 <= data_in;
    sync_stage_2 <= sync_stage_1;
  end

  assign data_out = sync_stage_2;

endmodule
