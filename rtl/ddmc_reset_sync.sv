// Reset synchronizer: asserts at once, releases after two clock edges
module ddmc_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic sync_stage_1;
  logic sync_stage_2;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      sync_stage_1 <= 1'b0;
      sync_stage_2 <= 1'b0;
    end else begin
      sync_stage_1 <= 1'b1;
      sync_stage_2 <= sync_stage_1;
    end
  end

  assign reset_out_n = sync_stage_2;

endmodule
