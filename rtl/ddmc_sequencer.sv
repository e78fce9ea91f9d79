// Block and period sequencer. The coarse array takes the oldest ready
// buffer whenever it is idle; a period's first block claims the next map
// bank and takes a copy of the settings, or is dropped while that bank is
// still being sent. A mapped block waits for its window and then for the
// fine array, whose code table is refilled ahead with the PRN of the block
// in the coarse array. The pass, block and handoff cycle figures are counted
// here from the arrays' first reads and the power units' last writes.
module ddmc_sequencer
  import ddmc_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_rst_n,
  input  logic                 scan_en,

  // settings registers
  input  logic [4:0]           prn,
  input  logic [31:0]          delay,
  input  logic [31:0]          doppler,
  input  logic [31:0]          intermediate_frequency,
  input  logic [15:0]          code_rate,
  input  logic [3:0]           scale_coarse,
  input  logic [3:0]           scale_fine,
  input  logic [4:0]           integration,

  // buffer manager
  input  logic                 ready_valid,
  input  logic [1:0]           ready_buffer,
  input  logic [3:0]           ready_offset,
  input  logic [2:0]           ready_fraction,
  output logic                 ready_pop,
  output logic [2:0]           release_buffers,

  // coarse array
  output logic                 coarse_start,
  output logic [1:0]           coarse_start_buffer,
  output logic [3:0]           coarse_start_offset,
  output logic [2:0]           coarse_start_fraction,
  output logic [18:0]          coarse_start_code_rate,
  output logic [31:0]          coarse_start_delay,
  output logic [31:0]          coarse_start_carrier,
  output logic                 coarse_refill,
  output logic [4:0]           coarse_refill_prn,
  input  logic                 coarse_table_busy,
  input  logic                 coarse_table_valid,
  input  logic [4:0]           coarse_table_prn,
  input  logic                 coarse_pass_start,

  // fine array
  output logic                 fine_start,
  output logic [1:0]           fine_start_buffer,
  output logic [3:0]           fine_start_offset,
  output logic [2:0]           fine_start_fraction,
  output logic [18:0]          fine_start_code_rate,
  output logic [31:0]          fine_start_delay,
  output logic [31:0]          fine_start_carrier,
  output logic                 fine_refill,
  output logic [4:0]           fine_refill_prn,
  input  logic                 fine_table_busy,
  input  logic                 fine_table_valid,
  input  logic [4:0]           fine_table_prn,
  input  logic                 fine_pass_start,

  // block settings for the power units, valid with the starts
  output logic                 coarse_start_bank,
  output logic                 coarse_start_first,
  output logic                 coarse_start_last,
  output logic [3:0]           coarse_start_shift,
  output logic                 fine_start_bank,
  output logic                 fine_start_first,
  output logic                 fine_start_last,
  output logic [3:0]           fine_start_shift,

  // last map writes of a block
  input  logic                 coarse_block_done,
  input  logic                 fine_block_done,

  // window of the waiting block, and the window of each bank
  input  logic                 window_ready,
  input  logic [1:0][31:0]     window_centre,
  input  logic [1:0][31:0]     fine_carrier,

  // bank released by the stream
  input  logic                 bank_free,
  input  logic                 bank_free_bank,

  // settings of each bank's period
  output logic [1:0][15:0]     bank_period,
  output logic [1:0][31:0]     bank_delay,
  output logic [1:0][31:0]     bank_doppler,
  output logic [1:0][31:0]     bank_if,
  output logic [1:0][4:0]      bank_integration,

  // status and events
  output logic                 coarse_busy,
  output logic                 fine_busy,
  output logic                 coarse_table_refilling,
  output logic                 fine_table_refilling,
  output logic [15:0]          next_period,
  output logic                 period_accepted,
  output logic                 busy_bank_event,

  // cycle figures, each valid in the cycle of its last write
  output logic [15:0]          coarse_pass_cycles,
  output logic [15:0]          fine_pass_cycles,
  output logic [16:0]          coarse_block_cycles,
  output logic [16:0]          fine_block_cycles,
  output logic                 handoff_figure_valid,
  output logic [15:0]          handoff_cycles
);

  // R = 262144 + CODE_RATE, with CODE_RATE signed
  function automatic logic [18:0] code_rate_word(input logic [15:0] offset);
    code_rate_word = {~offset[15], offset[15], offset[15], offset};
  endfunction

  logic [1:0][4:0]  bank_prn;
  logic [1:0][15:0] bank_code_rate;
  logic [1:0][16:0] bank_carrier_low;
  logic [15:0]      carrier_high;
  logic [1:0][3:0]  bank_scale_coarse;
  logic [1:0][3:0]  bank_scale_fine;

  logic             current_bank;
  logic [1:0]       bank_busy;
  logic [4:0]       blocks_left;

  logic             period_first;
  logic             offer;
  logic             new_bank;
  logic             drop;
  logic             accept;
  logic             block_bank;
  logic             block_last;
  logic [4:0]       block_prn;
  logic [4:0]       period_blocks;

  logic             coarse_active;
  logic             coarse_pending;
  logic [1:0]       coarse_buffer;
  logic [3:0]       coarse_offset;
  logic [2:0]       coarse_fraction;
  logic             coarse_bank;
  logic             coarse_first;
  logic             coarse_last;

  logic             waiting_valid;
  logic             waiting_window;
  logic [1:0]       waiting_buffer;
  logic [3:0]       waiting_offset;
  logic [2:0]       waiting_fraction;
  logic             waiting_bank;
  logic             waiting_first;
  logic             waiting_last;

  logic             accept_clk;
  logic             period_clk;
  logic [1:0]       bank_clk;
  logic             waiting_clk;

  logic             fine_active;
  logic [1:0]       fine_buffer;
  logic             fine_refilling;
  logic             fine_free;
  logic             waiting_match;
  logic             coarse_match;

  logic             coarse_pass_zero;
  logic             fine_pass_zero;
  logic             handoff_armed;

  // coarse acceptance of the oldest ready buffer
  assign offer = ready_valid & ~coarse_active;
  assign new_bank = ~current_bank;
  assign drop = offer & period_first & bank_busy[new_bank];
  assign accept = offer & ~drop;

  assign block_bank = period_first ? new_bank : current_bank;
  assign block_prn = period_first ? prn : bank_prn[current_bank];
  assign period_blocks = (integration == 5'd0) ? 5'd1 : integration;
  assign block_last = period_first ? (period_blocks == 5'd1) : (blocks_left == 5'd1);

  assign ready_pop = offer;
  assign period_accepted = accept & period_first;
  assign busy_bank_event = drop;

  always_comb begin
    for (int b = 0; b < BUFFER_COUNT; b++) begin
      release_buffers[b] = (drop & (ready_buffer == 2'(b))) | (fine_block_done & (fine_buffer == 2'(b)));
    end
  end

  // clock gates of the registers loaded at an acceptance
  ddmc_clock_gate u_accept_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (accept_clk)
  );

  // The reset opens the gates of reset registers, so that a reset without
  // an edge of its own still acts in simulation.
  ddmc_clock_gate u_period_gate (
    .clk         (clk),
    .enable      (period_accepted | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (period_clk)
  );

  ddmc_clock_gate u_bank_0_gate (
    .clk         (clk),
    .enable      (period_accepted & ~new_bank),
    .test_enable (scan_en),
    .gated_clk   (bank_clk[0])
  );

  ddmc_clock_gate u_bank_1_gate (
    .clk         (clk),
    .enable      (period_accepted & new_bank),
    .test_enable (scan_en),
    .gated_clk   (bank_clk[1])
  );

  // periods and banks
  // A flag rather than a compare of blocks_left marks the next block as a
  // period's first, because acceptance enables the whole settings copy.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      period_first <= 1'b1;
      blocks_left <= 5'd0;
    end else if (accept) begin
      period_first <= block_last;
      if (period_first) begin
        blocks_left <= period_blocks - 5'd1;
      end else begin
        blocks_left <= blocks_left - 5'd1;
      end
    end
  end

  always_ff @(posedge period_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      current_bank <= 1'b1;
      next_period <= 16'd0;
    end else begin
      current_bank <= new_bank;
      next_period <= next_period + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bank_busy <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (period_accepted & (new_bank == 1'(b))) begin
          bank_busy[b] <= 1'b1;
        end else if (bank_free & (bank_free_bank == 1'(b))) begin
          bank_busy[b] <= 1'b0;
        end
      end
    end
  end

  // settings copy of the period's bank
  for (genvar b = 0; b < 2; b++) begin : g_bank
    always_ff @(posedge bank_clk[b]) begin
      bank_period[b] <= next_period;
      bank_prn[b] <= prn;
      bank_delay[b] <= delay;
      bank_doppler[b] <= doppler;
      bank_if[b] <= intermediate_frequency;
      bank_carrier_low[b] <= 17'(intermediate_frequency[15:0]) + 17'(doppler[15:0]);
      bank_code_rate[b] <= code_rate;
      bank_scale_coarse[b] <= scale_coarse;
      bank_scale_fine[b] <= scale_fine;
      bank_integration[b] <= integration;
    end
  end

  // coarse block. A refill pulse in the cycle after acceptance keeps the
  // table busy for the 1,023 cycles after it, so the start waits for both.
  assign coarse_start = coarse_pending & ~coarse_refill & ~coarse_table_busy;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      coarse_refill <= 1'b0;
    end else begin
      coarse_refill <= accept & ~(coarse_table_valid & (coarse_table_prn == block_prn));
    end
  end

  always_ff @(posedge accept_clk) begin
    coarse_refill_prn <= block_prn;
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      coarse_active <= 1'b0;
      coarse_pending <= 1'b0;
      coarse_bank <= 1'b0;
      coarse_first <= 1'b0;
      coarse_last <= 1'b0;
    end else if (accept) begin
      coarse_active <= 1'b1;
      coarse_pending <= 1'b1;
      coarse_bank <= block_bank;
      coarse_first <= period_first;
      coarse_last <= block_last;
    end else begin
      if (coarse_block_done) begin
        coarse_active <= 1'b0;
      end
      if (coarse_start) begin
        coarse_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge accept_clk) begin
    coarse_buffer <= ready_buffer;
    coarse_offset <= ready_offset;
    coarse_fraction <= ready_fraction;
  end

  assign coarse_start_buffer = coarse_buffer;
  assign coarse_start_offset = coarse_offset;
  assign coarse_start_fraction = coarse_fraction;
  assign coarse_start_code_rate = code_rate_word(bank_code_rate[coarse_bank]);
  assign coarse_start_delay = bank_delay[coarse_bank];
  // IF + DOPPLER is added in two halves, the low one at the copy and the
  // high one here, because a 32-bit carry chain from the register file
  // does not fit in one cycle.
  assign carrier_high = bank_if[coarse_bank][31:16] + bank_doppler[coarse_bank][31:16]
                      + 16'(bank_carrier_low[coarse_bank][16]);
  assign coarse_start_carrier = {carrier_high, bank_carrier_low[coarse_bank][15:0]};
  assign coarse_start_bank = coarse_bank;
  assign coarse_start_first = coarse_first;
  assign coarse_start_last = coarse_last;
  assign coarse_start_shift = bank_scale_coarse[coarse_bank];

  // block waiting for its window and the fine array
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      waiting_valid <= 1'b0;
      waiting_window <= 1'b0;
      waiting_bank <= 1'b0;
      waiting_first <= 1'b0;
      waiting_last <= 1'b0;
    end else if (coarse_block_done) begin
      waiting_valid <= 1'b1;
      waiting_window <= 1'b0;
      waiting_bank <= coarse_bank;
      waiting_first <= coarse_first;
      waiting_last <= coarse_last;
    end else begin
      if (window_ready) begin
        waiting_window <= 1'b1;
      end
      if (fine_start) begin
        waiting_valid <= 1'b0;
      end
    end
  end

  ddmc_clock_gate u_waiting_gate (
    .clk         (clk),
    .enable      (coarse_block_done),
    .test_enable (scan_en),
    .gated_clk   (waiting_clk)
  );

  always_ff @(posedge waiting_clk) begin
    waiting_buffer <= coarse_buffer;
    waiting_offset <= coarse_offset;
    waiting_fraction <= coarse_fraction;
  end

  // fine block. The table counts as refilling from the cycle of the pulse.
  assign fine_refilling = fine_refill | fine_table_busy;
  assign fine_free = ~fine_active & ~fine_refilling;
  assign waiting_match = fine_table_valid & (fine_table_prn == bank_prn[waiting_bank]);
  assign coarse_match = fine_table_valid & (fine_table_prn == bank_prn[coarse_bank]);
  assign fine_start = fine_free & waiting_valid & waiting_match & (waiting_window | window_ready);

  // Without a waiting block the table is refilled ahead with the PRN of
  // the block in the coarse array.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fine_refill <= 1'b0;
    end else begin
      fine_refill <= fine_free & (waiting_valid ? ~waiting_match : (coarse_active & ~coarse_match));
    end
  end

  always_ff @(posedge clk) begin
    fine_refill_prn <= waiting_valid ? bank_prn[waiting_bank] : bank_prn[coarse_bank];
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fine_active <= 1'b0;
    end else if (fine_start) begin
      fine_active <= 1'b1;
    end else if (fine_block_done) begin
      fine_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fine_start) begin
      fine_buffer <= waiting_buffer;
    end
  end

  assign fine_start_buffer = waiting_buffer;
  assign fine_start_offset = waiting_offset;
  assign fine_start_fraction = waiting_fraction;
  assign fine_start_code_rate = code_rate_word(bank_code_rate[waiting_bank]);
  assign fine_start_delay = window_centre[waiting_bank];
  assign fine_start_carrier = fine_carrier[waiting_bank];
  assign fine_start_bank = waiting_bank;
  assign fine_start_first = waiting_first;
  assign fine_start_last = waiting_last;
  assign fine_start_shift = bank_scale_fine[waiting_bank];

  // status, busy from the start to the last map write
  assign coarse_busy = (coarse_active & ~coarse_pending) | coarse_start;
  assign fine_busy = fine_active | fine_start;
  assign coarse_table_refilling = coarse_refill | coarse_table_busy;
  assign fine_table_refilling = fine_refilling;

  // pass and block figures
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      coarse_pass_zero <= 1'b0;
      fine_pass_zero <= 1'b0;
    end else begin
      if (coarse_start) begin
        coarse_pass_zero <= 1'b1;
      end else if (coarse_pass_start) begin
        coarse_pass_zero <= 1'b0;
      end
      if (fine_start) begin
        fine_pass_zero <= 1'b1;
      end else if (fine_pass_start) begin
        fine_pass_zero <= 1'b0;
      end
    end
  end

  // Each count holds cycles since the first read plus one, so it equals
  // the inclusive figure in the cycle of the last write.
  always_ff @(posedge clk) begin
    if (coarse_pass_start) begin
      coarse_pass_cycles <= 16'd2;
    end else begin
      coarse_pass_cycles <= coarse_pass_cycles + 16'd1;
    end
    if (fine_pass_start) begin
      fine_pass_cycles <= 16'd2;
    end else begin
      fine_pass_cycles <= fine_pass_cycles + 16'd1;
    end
    if (coarse_pass_start & coarse_pass_zero) begin
      coarse_block_cycles <= 17'd2;
    end else begin
      coarse_block_cycles <= coarse_block_cycles + 17'd1;
    end
    if (fine_pass_start & fine_pass_zero) begin
      fine_block_cycles <= 17'd2;
    end else begin
      fine_block_cycles <= fine_block_cycles + 17'd1;
    end
  end

  // The handoff counts from the coarse block's last write, and only when
  // the fine array was idle and not refilling in that cycle.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      handoff_armed <= 1'b0;
    end else if (coarse_block_done) begin
      handoff_armed <= ~fine_active & ~fine_refilling;
    end else if (fine_pass_start & fine_pass_zero) begin
      handoff_armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (coarse_block_done) begin
      handoff_cycles <= 16'd1;
    end else begin
      handoff_cycles <= handoff_cycles + 16'd1;
    end
  end

  // the handoff figure in the cycle of the fine array's first read
  assign handoff_figure_valid = fine_pass_start & fine_pass_zero & handoff_armed;

endmodule
