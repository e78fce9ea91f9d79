// Word reads and sample sequence of one pass over a sample buffer.
// Word 0 is read in the first cycle after pass_begin, and word w in the
// cycle that puts it in the word register just as its first sample is due,
// so one register holds the word being unpacked. Sample n leaves in the
// fourth cycle after the first read plus n.
module ddmc_block_reader
  import ddmc_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        pass_begin,
  input  logic [3:0]  offset,

  output logic        read_enable,
  output logic [9:0]  read_address,
  input  logic [31:0] read_data,

  output logic        sample_valid,
  output logic        sample_first,
  output logic [1:0]  sample
);

  logic        reading;
  logic [13:0] read_position;
  logic [9:0]  last_word;
  logic [1:0]  read_pending;
  logic [2:0]  begin_delay;
  logic        extracting;
  logic [13:0] sample_index;
  logic [3:0]  slot;
  logic        word_clk;
  logic [31:0] word;

  // reads
  assign last_word = (offset == 4'd0) ? 10'd1022 : 10'd1023;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reading <= 1'b0;
      read_enable <= 1'b0;
      read_position <= 14'd0;
    end else if (pass_begin) begin
      reading <= 1'b1;
      read_enable <= 1'b1;
      read_position <= {10'd0, offset} + 14'd1;
    end else if (reading) begin
      read_enable <= (read_position[3:0] == 4'd0);
      read_position <= read_position + 14'd1;
      if (read_position == {last_word, 4'd0}) begin
        reading <= 1'b0;
      end
    end else begin
      read_enable <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_begin) begin
      read_address <= 10'd0;
    end else begin
      read_address <= read_position[13:4];
    end
  end

  // read data, two cycles after the request
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_pending <= 2'd0;
    end else begin
      read_pending <= {read_pending[0], read_enable};
    end
  end

  ddmc_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (read_pending[1]),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= read_data;
  end

  // sample sequence
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      begin_delay <= 3'd0;
      extracting <= 1'b0;
      sample_index <= 14'd0;
      slot <= 4'd0;
    end else begin
      begin_delay <= {begin_delay[1:0], pass_begin};
      if (pass_begin) begin
        sample_index <= 14'd0;
        slot <= offset;
      end else if (extracting) begin
        sample_index <= sample_index + 14'd1;
        slot <= slot + 4'd1;
      end
      if (begin_delay[2]) begin
        extracting <= 1'b1;
      end else if (sample_index == 14'(BLOCK_SAMPLES - 1)) begin
        extracting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sample_valid <= 1'b0;
      sample_first <= 1'b0;
    end else begin
      sample_valid <= extracting;
      sample_first <= extracting && (sample_index == 14'd0);
    end
  end

  always_ff @(posedge clk) begin
    sample <= word[2 * slot +: 2];
  end

endmodule
