// Map stream. Maps leave in the order coarse then fine of bank 0, coarse then
// fine of bank 1, and so on, each as four header words and the 16L bins of
// its idle bank. Header words and bin reads both fill a four-word buffer in
// map order, and the output register takes from it at full rate while
// map_ready stays high. A bin read is issued only when the buffer has room
// for it after the reads already on their way, so the buffer never overflows
// and, once started, never runs dry.
module ddmc_map_stream
  import ddmc_pkg::*;
(
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             scan_en,

  // finished maps, from the power units
  input  logic             coarse_map_done,
  input  logic             coarse_map_bank,
  input  logic             coarse_map_saturated,
  input  logic             fine_map_done,
  input  logic             fine_map_bank,
  input  logic             fine_map_saturated,

  // header fields of each bank's period
  input  logic [1:0][15:0] bank_period,
  input  logic [1:0][31:0] bank_delay,
  input  logic [1:0][31:0] bank_doppler,
  input  logic [1:0][4:0]  bank_integration,
  input  logic [1:0][31:0] window_centre,
  input  logic [1:0][31:0] fine_doppler,
  input  logic [1:0][4:0]  first_delay,
  input  logic [1:0][2:0]  first_doppler,
  input  logic [1:0]       first_upper,

  // bin reads from the bank being sent; data two cycles after the request
  output logic             read_bank,
  output logic             coarse_read_enable,
  output logic             fine_read_enable,
  output logic [7:0]       read_address,
  input  logic [31:0]      coarse_read_data,
  input  logic [31:0]      fine_read_data,

  // map stream
  output logic             map_valid,
  input  logic             map_ready,
  output logic [31:0]      map_data,
  output logic             map_last,

  // events, in the cycle of the last word's acceptance
  output logic             map_sent,
  output logic             map_sent_fine,
  output logic             map_sent_bank,
  output logic             bank_free,
  output logic             free_bank,
  output logic             busy
);

  localparam int BUFFER_DEPTH = 4;
  localparam int HEADER_WORDS = 4;
  localparam logic [4:0] LAST_DELAY = 5'(DELAY_BINS - 1);

  // map in order and completion, indexed by {fine, bank}
  logic              next_fine;
  logic              next_bank;
  logic [3:0]        complete;
  logic [3:0]        saturated;
  logic              start;

  // word sources
  logic [2:0]        header_left;
  logic [1:0]        header_index;
  logic [31:0]       header_word;
  logic              reading;
  logic [2:0]        bin_doppler;
  logic [4:0]        bin_delay;
  logic              bin_final;
  logic              issue;
  logic              read_request;
  logic              request_last;
  logic              read_wait;
  logic              wait_last;
  logic              read_return;
  logic              return_last;
  logic [3:0]        occupancy;

  // buffer
  logic [BUFFER_DEPTH-1:0] buffer_clk;
  logic [BUFFER_DEPTH-1:0][31:0] buffer_data;
  logic [BUFFER_DEPTH-1:0]       buffer_last;
  logic [1:0]        write_pointer;
  logic [1:0]        read_pointer;
  logic [2:0]        buffer_count;
  logic              push;
  logic [31:0]       push_data;
  logic              push_last;
  logic              pop;
  logic              accept_last;

  // map order
  assign start = ~busy & complete[{next_fine, next_bank}];
  assign accept_last = map_valid & map_ready & map_last;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      next_fine <= 1'b0;
      next_bank <= 1'b0;
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (accept_last) begin
      busy <= 1'b0;
      next_fine <= ~next_fine;
      next_bank <= next_bank ^ next_fine;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      complete <= 4'd0;
    end else begin
      if (coarse_map_done) begin
        complete[{1'b0, coarse_map_bank}] <= 1'b1;
      end
      if (fine_map_done) begin
        complete[{1'b1, fine_map_bank}] <= 1'b1;
      end
      if (start) begin
        complete[{next_fine, next_bank}] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (coarse_map_done) begin
      saturated[{1'b0, coarse_map_bank}] <= coarse_map_saturated;
    end
    if (fine_map_done) begin
      saturated[{1'b1, fine_map_bank}] <= fine_map_saturated;
    end
  end

  // header words, one per cycle from the cycle after the start
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      header_left <= 3'd0;
    end else if (start) begin
      header_left <= 3'(HEADER_WORDS);
    end else if (header_left != 3'd0) begin
      header_left <= header_left - 3'd1;
    end
  end

  assign header_index = 2'(3'(HEADER_WORDS) - header_left);

  always_comb begin
    case (header_index)
      2'd0: header_word = {4'hD, 3'b000, next_fine, 8'(DELAY_BINS), bank_period[next_bank]};
      2'd1: header_word = next_fine ? window_centre[next_bank] : bank_delay[next_bank];
      2'd2: header_word = next_fine ? fine_doppler[next_bank] : bank_doppler[next_bank];
      default: header_word = {3'b000, bank_integration[next_bank],
                              3'b000, first_upper[next_bank],
                              1'b0, first_doppler[next_bank],
                              3'b000, first_delay[next_bank],
                              7'd0, saturated[{next_fine, next_bank}]};
    endcase
  end

  // bin reads, credited against the buffer
  assign occupancy = 4'(buffer_count) + 4'(header_left)
                   + 4'(read_request) + 4'(read_wait) + 4'(read_return);
  assign issue = reading & (occupancy < 4'(BUFFER_DEPTH) + 4'(pop));
  assign bin_final = (bin_doppler == 3'd7) & (bin_delay == LAST_DELAY);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reading <= 1'b0;
      bin_doppler <= 3'd0;
      bin_delay <= 5'd0;
    end else if (start) begin
      reading <= 1'b1;
      bin_doppler <= 3'd0;
      bin_delay <= 5'd0;
    end else if (issue) begin
      if (bin_final) begin
        reading <= 1'b0;
      end
      if (bin_delay == LAST_DELAY) begin
        bin_doppler <= bin_doppler + 3'd1;
        bin_delay <= 5'd0;
      end else begin
        bin_delay <= bin_delay + 5'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      coarse_read_enable <= 1'b0;
      fine_read_enable <= 1'b0;
      read_wait <= 1'b0;
      read_return <= 1'b0;
    end else begin
      coarse_read_enable <= issue & ~next_fine;
      fine_read_enable <= issue & next_fine;
      read_wait <= read_request;
      read_return <= read_wait;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_address <= {bin_doppler, bin_delay};
    end
    request_last <= bin_final;
    wait_last <= request_last;
    return_last <= wait_last;
  end

  assign read_request = coarse_read_enable | fine_read_enable;
  assign read_bank = next_bank;

  // buffer
  assign push = (header_left != 3'd0) | read_return;
  assign pop = (buffer_count != 3'd0) & (~map_valid | map_ready);

  always_comb begin
    if (header_left != 3'd0) begin
      push_data = header_word;
      push_last = 1'b0;
    end else begin
      push_data = next_fine ? fine_read_data : coarse_read_data;
      push_last = return_last;
    end
  end

  for (genvar e = 0; e < BUFFER_DEPTH; e++) begin : g_entry
    ddmc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == 2'(e))),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk[e])
    );

    always_ff @(posedge buffer_clk[e]) begin
      buffer_data[e] <= push_data;
      buffer_last[e] <= push_last;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      buffer_count <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      buffer_count <= buffer_count + 3'(push) - 3'(pop);
    end
  end

  // output register
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      map_valid <= 1'b0;
      map_data <= 32'd0;
      map_last <= 1'b0;
    end else if (pop) begin
      map_valid <= 1'b1;
      map_data <= buffer_data[read_pointer];
      map_last <= buffer_last[read_pointer];
    end else if (map_ready) begin
      map_valid <= 1'b0;
    end
  end

  // events
  assign map_sent = accept_last;
  assign map_sent_fine = next_fine;
  assign map_sent_bank = next_bank;
  assign bank_free = accept_last & next_fine;
  assign free_bank = next_bank;

endmodule
