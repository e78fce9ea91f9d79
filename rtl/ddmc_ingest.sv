// Sample ingest. Samples are registered at the pin and packed sixteen to a
// word on a slot count that runs freely from the sample reset, first sample
// in the low bits. Each complete word is copied into a held register and a
// toggle flips; the core domain copies the held word once the toggle has
// crossed, and the word then stays put for sixteen sample periods.
module ddmc_ingest (
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic [1:0]  smp_data,

  // to the core domain
  output logic [31:0] word_held,
  output logic        word_toggle,
  output logic        sample_reset_n
);

  logic [1:0]  sample_pin;
  logic        sample_valid;
  logic [3:0]  slot;
  logic [29:0] packer;

  ddmc_reset_sync u_reset_sync (
    .clk         (smp_clk),
    .reset_in_n  (smp_rst_n),
    .reset_out_n (sample_reset_n)
  );

  // pin register
  always_ff @(posedge smp_clk) begin
    sample_pin <= smp_data;
  end

  // The first sample registered after the release goes to slot 0, so the
  // packer waits one edge for the pin register to hold a fresh sample.
  always_ff @(posedge smp_clk or negedge sample_reset_n) begin
    if (!sample_reset_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= 1'b1;
    end
  end

  // packer
  always_ff @(posedge smp_clk or negedge sample_reset_n) begin
    if (!sample_reset_n) begin
      slot <= 4'd0;
    end else if (sample_valid) begin
      slot <= slot + 4'd1;
    end
  end

  always_ff @(posedge smp_clk) begin
    if (sample_valid) begin
      packer <= {sample_pin, packer[29:2]};
    end
  end

  // held word and toggle
  always_ff @(posedge smp_clk) begin
    if (sample_valid && slot == 4'd15) begin
      word_held <= {sample_pin, packer};
    end
  end

  always_ff @(posedge smp_clk or negedge sample_reset_n) begin
    if (!sample_reset_n) begin
      word_toggle <= 1'b0;
    end else if (sample_valid && slot == 4'd15) begin
      word_toggle <= ~word_toggle;
    end
  end

endmodule
