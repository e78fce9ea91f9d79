// Power unit of one array. Every dumped bin is scaled to 16 bits, squared and
// added into the active map bank by read-modify-write, and the write request
// goes out exactly six cycles after the dump. The pipeline runs shift, clip,
// partial products, squares, power (with the stored value read back) and the
// saturating add. The first block of a period writes the power alone.
module ddmc_power_unit
  import ddmc_pkg::*;
#(
  parameter int WIDTH = COARSE_ACCUMULATOR_BITS
) (
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             scan_en,

  // block settings, valid with the array's start pulse
  input  logic             array_start,
  input  logic             start_bank,
  input  logic             start_first,
  input  logic             start_last,
  input  logic [3:0]       start_shift,

  // dump from the array, one bin per cycle
  input  logic             dump_valid,
  input  logic             dump_last,
  input  logic [1:0]       dump_pass,
  input  logic [1:0]       dump_row,
  input  logic [3:0]       dump_column,
  input  logic [WIDTH-1:0] dump_i,
  input  logic [WIDTH-1:0] dump_q,

  // active bank of the map pair; read data already selected by bank
  output logic             ram_bank,
  output logic             ram_read_enable,
  output logic [7:0]       ram_read_address,
  input  logic [31:0]      ram_read_data,
  output logic             ram_write_enable,
  output logic [7:0]       ram_write_address,
  output logic [31:0]      ram_write_data,

  // map write, for the peak tracker
  output logic             write_valid,
  output logic [2:0]       write_doppler,
  output logic [4:0]       write_delay,
  output logic [31:0]      write_value,

  // events, in the cycle of the write
  output logic             pass_done,
  output logic             block_done,
  output logic             block_bank,
  output logic             block_first,
  output logic             map_done,
  output logic             map_bank,
  output logic             map_saturated
);

  localparam int SHIFT_BITS = 4;

  // 16-bit clip as a 15-bit magnitude and a sign. A negative value is kept
  // as its one's complement, so x^2 = a^2 + 2a + 1 and no increment is needed.
  function automatic logic [15:0] clip_magnitude(input logic [WIDTH-1:0] value);
    logic negative;
    logic overflow;
    negative = value[WIDTH-1];
    overflow = value[WIDTH-1:15] != {(WIDTH - 15){negative}};
    if (overflow) begin
      clip_magnitude = {negative, 15'h7FFF};
    end else begin
      clip_magnitude = {negative, value[14:0] ^ {15{negative}}};
    end
  endfunction

  logic                    gated_clk;
  logic                    clock_enable;

  logic                    block_last;
  logic [SHIFT_BITS-1:0]   block_shift;
  logic                    period_saturated;

  logic signed [WIDTH-1:0] dump_i_signed;
  logic signed [WIDTH-1:0] dump_q_signed;
  logic [4:0]              dump_delay;

  logic                    valid_shift;
  logic                    last_shift;
  logic                    final_shift;
  logic [7:0]              address_shift;
  logic [WIDTH-1:0]        shifted_i;
  logic [WIDTH-1:0]        shifted_q;

  logic                    valid_clip;
  logic                    last_clip;
  logic                    final_clip;
  logic [7:0]              address_clip;
  logic [15:0]             clipped_i;
  logic [15:0]             clipped_q;

  logic                    valid_product;
  logic                    last_product;
  logic                    final_product;
  logic [7:0]              address_product;
  logic [13:0]             high_square_i;
  logic [13:0]             high_square_q;
  logic [14:0]             cross_i;
  logic [14:0]             cross_q;
  logic [15:0]             low_square_i;
  logic [15:0]             low_square_q;
  logic [15:0]             correction_i;
  logic [15:0]             correction_q;

  logic                    valid_square;
  logic                    last_square;
  logic                    final_square;
  logic [7:0]              address_square;
  logic [30:0]             square_i;
  logic [30:0]             square_q;

  logic                    valid_power;
  logic                    last_power;
  logic                    final_power;
  logic [7:0]              address_power;
  logic [31:0]             power;
  logic [31:0]             old_value;

  logic [32:0]             sum;
  logic                    sum_clipped;

  // clock gate
  assign clock_enable = array_start | dump_valid | valid_shift | valid_clip | valid_product
                      | valid_square | valid_power | ram_write_enable;

  ddmc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // block settings
  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      block_bank <= 1'b0;
      block_first <= 1'b0;
      block_last <= 1'b0;
    end else if (array_start) begin
      block_bank <= start_bank;
      block_first <= start_first;
      block_last <= start_last;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (array_start) begin
      block_shift <= start_shift;
    end
  end

  // stage 1: scale shift and map address
  assign dump_i_signed = dump_i;
  assign dump_q_signed = dump_q;
  assign dump_delay = dump_pass[0] ? 5'(dump_column) + 5'(LAG_COLUMNS) : 5'(dump_column);

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      valid_shift <= 1'b0;
    end else begin
      valid_shift <= dump_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    last_shift <= dump_last;
    final_shift <= dump_last & (dump_pass == 2'd3);
    address_shift <= {dump_pass[1], dump_row, dump_delay};
    shifted_i <= dump_i_signed >>> block_shift;
    shifted_q <= dump_q_signed >>> block_shift;
  end

  // stage 2: clip, and the read of the stored value
  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      valid_clip <= 1'b0;
      ram_read_enable <= 1'b0;
    end else begin
      valid_clip <= valid_shift;
      ram_read_enable <= valid_shift & ~block_first;
    end
  end

  always_ff @(posedge gated_clk) begin
    last_clip <= last_shift;
    final_clip <= final_shift;
    address_clip <= address_shift;
    clipped_i <= clip_magnitude(shifted_i);
    clipped_q <= clip_magnitude(shifted_q);
  end

  assign ram_read_address = address_clip;

  // stage 3: partial products of each square
  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      valid_product <= 1'b0;
    end else begin
      valid_product <= valid_clip;
    end
  end

  always_ff @(posedge gated_clk) begin
    last_product <= last_clip;
    final_product <= final_clip;
    address_product <= address_clip;
    high_square_i <= clipped_i[14:8] * clipped_i[14:8];
    high_square_q <= clipped_q[14:8] * clipped_q[14:8];
    cross_i <= clipped_i[14:8] * clipped_i[7:0];
    cross_q <= clipped_q[14:8] * clipped_q[7:0];
    low_square_i <= clipped_i[7:0] * clipped_i[7:0];
    low_square_q <= clipped_q[7:0] * clipped_q[7:0];
    correction_i <= {clipped_i[14:0] & {15{clipped_i[15]}}, clipped_i[15]};
    correction_q <= {clipped_q[14:0] & {15{clipped_q[15]}}, clipped_q[15]};
  end

  // stage 4: squares
  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      valid_square <= 1'b0;
    end else begin
      valid_square <= valid_product;
    end
  end

  always_ff @(posedge gated_clk) begin
    last_square <= last_product;
    final_square <= final_product;
    address_square <= address_product;
    square_i <= 31'({high_square_i, low_square_i}) + 31'({cross_i, 9'd0}) + 31'(correction_i);
    square_q <= 31'({high_square_q, low_square_q}) + 31'({cross_q, 9'd0}) + 31'(correction_q);
  end

  // stage 5: power, and the stored value from the read
  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      valid_power <= 1'b0;
    end else begin
      valid_power <= valid_square;
    end
  end

  always_ff @(posedge gated_clk) begin
    last_power <= last_square;
    final_power <= final_square;
    address_power <= address_square;
    power <= 32'(square_i) + 32'(square_q);
    old_value <= ram_read_data;
  end

  // stage 6: saturating add and the write request
  assign sum = 33'(old_value) + 33'(power);
  assign sum_clipped = sum[32] & ~block_first;

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ram_write_enable <= 1'b0;
      pass_done <= 1'b0;
      block_done <= 1'b0;
      map_done <= 1'b0;
    end else begin
      ram_write_enable <= valid_power;
      pass_done <= valid_power & last_power;
      block_done <= valid_power & final_power;
      map_done <= valid_power & final_power & block_last;
    end
  end

  always_ff @(posedge gated_clk) begin
    ram_write_address <= address_power;
    if (block_first) begin
      ram_write_data <= power;
    end else if (sum[32]) begin
      ram_write_data <= '1;
    end else begin
      ram_write_data <= sum[31:0];
    end
  end

  // saturation flag of the period
  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      period_saturated <= 1'b0;
    end else if (array_start & start_first) begin
      period_saturated <= 1'b0;
    end else if (valid_power & sum_clipped) begin
      period_saturated <= 1'b1;
    end
  end

  // outputs
  assign ram_bank = block_bank;
  assign write_valid = ram_write_enable;
  assign write_doppler = ram_write_address[7:5];
  assign write_delay = ram_write_address[4:0];
  assign write_value = ram_write_data;
  assign map_bank = block_bank;
  assign map_saturated = period_saturated;

endmodule
