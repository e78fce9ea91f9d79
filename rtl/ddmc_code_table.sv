// C/A code table of one array, with the G1/G2 generator that refills it.
// The 1,023 chips sit in a shift register on a clock of their own that runs
// only during a refill, so the table keeps its contents while the array's
// clock is stopped. A read gives the READ_CHIPS chips from any chip index on,
// wrapping after chip 1022, one cycle after the index.
module ddmc_code_table #(
  parameter int READ_CHIPS = 3
) (
  input  logic                  clk,
  input  logic                  read_clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,

  input  logic                  refill,
  input  logic [4:0]            refill_prn,
  output logic                  table_busy,
  output logic                  table_valid,
  output logic [4:0]            table_prn,

  input  logic [9:0]            read_index,
  output logic [READ_CHIPS-1:0] read_chips
);

  localparam int CODE_CHIPS = 1023;
  localparam int WINDOW_BITS = 15 + READ_CHIPS;

  logic       refill_start;
  logic [9:0] refill_count;
  logic       refill_clk;

  logic [10:1] g1;
  logic [10:1] g2;
  logic [10:1] taps;
  logic        chip;

  logic [CODE_CHIPS-1:0]  chips;
  logic [WINDOW_BITS-1:0] window [64];
  logic [WINDOW_BITS-1:0] read_window;
  logic [3:0]             read_slot;

  // refill control
  assign refill_start = refill && !table_busy;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      table_busy <= 1'b0;
      table_valid <= 1'b0;
      table_prn <= 5'd0;
      refill_count <= 10'd0;
    end else if (refill_start) begin
      table_busy <= 1'b1;
      table_valid <= 1'b0;
      table_prn <= refill_prn;
      refill_count <= 10'd0;
    end else if (table_busy) begin
      refill_count <= refill_count + 10'd1;
      if (refill_count == 10'(CODE_CHIPS - 1)) begin
        table_busy <= 1'b0;
        table_valid <= 1'b1;
      end
    end
  end

  // The first refill edge shifts in a chip from the generator's old state;
  // the 1,023 edges after it push that chip out of the far end.
  ddmc_clock_gate u_refill_gate (
    .clk         (clk),
    .enable      (refill_start || table_busy),
    .test_enable (scan_en),
    .gated_clk   (refill_clk)
  );

  // G2 output taps, two per PRN
  always_comb begin
    case (table_prn)
      5'd0:  taps = 10'b0000100010;
      5'd1:  taps = 10'b0001000100;
      5'd2:  taps = 10'b0010001000;
      5'd3:  taps = 10'b0100010000;
      5'd4:  taps = 10'b0100000001;
      5'd5:  taps = 10'b1000000010;
      5'd6:  taps = 10'b0010000001;
      5'd7:  taps = 10'b0100000010;
      5'd8:  taps = 10'b1000000100;
      5'd9:  taps = 10'b0000000110;
      5'd10: taps = 10'b0000001100;
      5'd11: taps = 10'b0000110000;
      5'd12: taps = 10'b0001100000;
      5'd13: taps = 10'b0011000000;
      5'd14: taps = 10'b0110000000;
      5'd15: taps = 10'b1100000000;
      5'd16: taps = 10'b0000001001;
      5'd17: taps = 10'b0000010010;
      5'd18: taps = 10'b0000100100;
      5'd19: taps = 10'b0001001000;
      5'd20: taps = 10'b0010010000;
      5'd21: taps = 10'b0100100000;
      5'd22: taps = 10'b0000000101;
      5'd23: taps = 10'b0000101000;
      5'd24: taps = 10'b0001010000;
      5'd25: taps = 10'b0010100000;
      5'd26: taps = 10'b0101000000;
      5'd27: taps = 10'b1010000000;
      5'd28: taps = 10'b0000100001;
      5'd29: taps = 10'b0001000010;
      5'd30: taps = 10'b0010000100;
      default: taps = 10'b0100001000;
    endcase
  end

  // generator and table
  assign chip = g1[10] ^ (^(g2 & taps));

  always_ff @(posedge refill_clk) begin
    if (refill_start) begin
      g1 <= '1;
      g2 <= '1;
    end else begin
      g1 <= {g1[9:1], g1[3] ^ g1[10]};
      g2 <= {g2[9:1], g2[2] ^ g2[3] ^ g2[6] ^ g2[8] ^ g2[9] ^ g2[10]};
    end
    chips <= {chip, chips[CODE_CHIPS-1:1]};
  end

  // read windows, 16 chips apart
  for (genvar w = 0; w < 64; w++) begin : g_window
    for (genvar b = 0; b < WINDOW_BITS; b++) begin : g_bit
      assign window[w][b] = chips[(16 * w + b) % CODE_CHIPS];
    end
  end

  // read
  always_ff @(posedge read_clk) begin
    read_window <= window[read_index[9:4]];
    read_slot <= read_index[3:0];
  end

  for (genvar i = 0; i < READ_CHIPS; i++) begin : g_read
    assign read_chips[i] = read_window[5'(read_slot) + 5'(i)];
  end

endmodule
