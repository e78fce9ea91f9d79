// Buffer manager. Receives each sample word from the sample domain, places
// every nav_epoch within the word being packed from the core cycles since the
// last word, and fills the three 1,024-word buffers block by block: an epoch
// word opens a block in the lowest free buffer and the buffer turns ready at
// its last word. Ready buffers queue in the order they turned ready until the
// sequencer takes them; the sequencer also frees them again.
module ddmc_buffer_manager
  import ddmc_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_rst_n,
  input  logic                 scan_en,

  // from the sample domain
  input  logic [31:0]          word_held,
  input  logic                 word_toggle,
  input  logic                 sample_reset_n,

  // epoch strobe and CTRL.ENABLE
  input  logic                 nav_epoch,
  input  logic                 enable,

  // oldest ready buffer
  output logic                 ready_valid,
  output logic [1:0]           ready_buffer,
  output logic [3:0]           ready_offset,
  output logic [2:0]           ready_fraction,
  input  logic                 ready_pop,
  input  logic [2:0]           release_buffers,

  // fill writes to the six sample SRAMs
  output logic [5:0]           fill_write,
  output logic [5:0][8:0]      fill_address,
  output logic [31:0]          fill_data,

  // status and events
  output logic                 filling,
  output logic                 sample_in_reset,
  output logic                 overrun_event,
  output logic                 early_event,
  output logic                 sample_reset_event,
  output logic                 epoch_word_event,
  output logic [3:0]           epoch_offset,
  output logic [2:0]           epoch_fraction
);

  localparam logic [16:0] EPOCH_STEP = 17'(EPOCH_SAMPLES_PER_CYCLE_Q12);
  localparam logic [15:0] EPOCH_START = 16'(EPOCH_LATENCY_Q12);
  localparam logic [15:0] EPOCH_AFTER_WORD = 16'(EPOCH_LATENCY_Q12 + EPOCH_SAMPLES_PER_CYCLE_Q12);

  logic        toggle_synced;
  logic        toggle_delayed;
  logic        toggle_reference;
  logic        sample_reset_synced;
  logic        sample_in_reset_previous;
  logic        received;
  logic        word_clk;

  logic        epoch_pin;
  logic [15:0] position_count;
  logic [16:0] position_next;
  logic [6:0]  placement;
  logic        epoch_accepted;
  logic        word_since_reset;
  logic        pending_valid;
  logic        epoch_word;

  logic [2:0]  free;
  logic        any_free;
  logic [1:0]  first_free;

  logic [1:0]  fill_buffer;
  logic [9:0]  fill_count;
  logic [3:0]  fill_offset;
  logic [2:0]  fill_fraction;
  logic        fill_at_last;
  logic        continue_write;
  logic        restart;
  logic        open_block;
  logic        block_complete;
  logic [2:0]  continue_ram;
  logic [2:0]  open_ram;

  logic [1:0]  queue_count;
  logic [1:0]  queue_write_index;
  logic [8:0]  queue_entry [BUFFER_COUNT];

  // word receiver
  ddmc_sync_bit u_toggle_sync (
    .clk      (clk),
    .data_in  (word_toggle),
    .data_out (toggle_synced)
  );

  ddmc_sync_bit u_reset_state_sync (
    .clk      (clk),
    .data_in  (sample_reset_n),
    .data_out (sample_reset_synced)
  );

  assign sample_in_reset = ~sample_reset_synced;

  // The toggle takes one stage more than the reset state. A sample reset
  // clears a toggle of 1 at the same instant as it asserts the reset state,
  // and the two synchronizers may resolve a cycle apart, so the reset must
  // be seen no later than the toggle's fall or that fall reads as a word.
  always_ff @(posedge clk) begin
    toggle_delayed <= toggle_synced;
  end

  // The reference always takes the toggle, which is the same as following
  // it while either domain is in reset and updating it when a word is
  // received. It has no reset, so a core reset cannot make a word.
  always_ff @(posedge clk) begin
    toggle_reference <= toggle_delayed;
    sample_in_reset_previous <= sample_in_reset;
  end

  assign received = (toggle_delayed ^ toggle_reference) & ~sample_in_reset;

  ddmc_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (received),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    fill_data <= word_held;
  end

  // epoch position within the word being packed, in 1/4096 sample
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      epoch_pin <= 1'b0;
    end else begin
      epoch_pin <= nav_epoch;
    end
  end

  assign position_next = 17'(position_count) + EPOCH_STEP;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      position_count <= EPOCH_START;
    end else if (received) begin
      position_count <= EPOCH_AFTER_WORD;
    end else if (position_next[16]) begin
      position_count <= 16'hFFFF;
    end else begin
      position_count <= position_next[15:0];
    end
  end

  assign placement = received ? EPOCH_START[15:9] : position_count[15:9];

  // The count follows the packer only from the first word received after a
  // reset of either domain, so an epoch before that word is not taken. One
  // in the cycle that receives the word is, with the count at 0.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      word_since_reset <= 1'b0;
    end else if (sample_in_reset) begin
      word_since_reset <= 1'b0;
    end else if (received) begin
      word_since_reset <= 1'b1;
    end
  end

  // pending epoch
  assign epoch_accepted = epoch_pin & enable & ~sample_in_reset & (word_since_reset | received);
  assign epoch_word = received & pending_valid;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pending_valid <= 1'b0;
    end else if (epoch_accepted) begin
      pending_valid <= 1'b1;
    end else if (epoch_word | sample_in_reset) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (epoch_accepted) begin
      epoch_offset <= placement[6:3];
      epoch_fraction <= placement[2:0];
    end
  end

  // fill rules
  assign any_free = |free;
  assign first_free = free[0] ? 2'd0 : (free[1] ? 2'd1 : 2'd2);

  // last word is 1022 for offset 0, else 1023
  assign fill_at_last = (fill_count[9:1] == 9'h1FF) & (fill_count[0] == (fill_offset != 4'd0));

  assign continue_write = received & filling & (~pending_valid | fill_at_last);
  assign restart = epoch_word & filling & ~fill_at_last;
  assign open_block = epoch_word & (~filling | fill_at_last) & any_free;
  assign block_complete = continue_write & fill_at_last;

  assign overrun_event = epoch_word & (~filling | fill_at_last) & ~any_free;
  assign early_event = restart;
  assign sample_reset_event = sample_in_reset & ~sample_in_reset_previous & core_rst_n;
  assign epoch_word_event = epoch_word;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      filling <= 1'b0;
      fill_buffer <= 2'd0;
      fill_count <= 10'd0;
    end else if (sample_in_reset) begin
      filling <= 1'b0;
    end else if (open_block) begin
      filling <= 1'b1;
      fill_buffer <= first_free;
      fill_count <= 10'd1;
    end else if (restart) begin
      fill_count <= 10'd1;
    end else if (block_complete) begin
      filling <= 1'b0;
    end else if (continue_write) begin
      fill_count <= fill_count + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (open_block | restart) begin
      fill_offset <= epoch_offset;
      fill_fraction <= epoch_fraction;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      free <= 3'b111;
    end else begin
      for (int b = 0; b < BUFFER_COUNT; b++) begin
        if ((sample_in_reset & filling & (fill_buffer == 2'(b))) | release_buffers[b]) begin
          free[b] <= 1'b1;
        end else if (open_block & (first_free == 2'(b))) begin
          free[b] <= 1'b0;
        end
      end
    end
  end

  // write requests, one cycle after the word is received
  assign continue_ram = {fill_buffer, fill_count[9]};
  assign open_ram = restart ? {fill_buffer, 1'b0} : {first_free, 1'b0};

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fill_write <= 6'd0;
    end else begin
      for (int k = 0; k < 6; k++) begin
        fill_write[k] <= (continue_write & (continue_ram == 3'(k)))
                       | ((open_block | restart) & (open_ram == 3'(k)));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 6; k++) begin
      if ((open_block | restart) & (open_ram == 3'(k))) begin
        fill_address[k] <= 9'd0;
      end else begin
        fill_address[k] <= fill_count[8:0];
      end
    end
  end

  // ready queue, oldest first
  assign queue_write_index = ready_pop ? queue_count - 2'd1 : queue_count;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      queue_count <= 2'd0;
    end else if (block_complete & ~ready_pop) begin
      queue_count <= queue_count + 2'd1;
    end else if (ready_pop & ~block_complete) begin
      queue_count <= queue_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < BUFFER_COUNT; i++) begin
      if (block_complete & (queue_write_index == 2'(i))) begin
        queue_entry[i] <= {fill_buffer, fill_offset, fill_fraction};
      end else if (ready_pop & (i < BUFFER_COUNT - 1)) begin
        queue_entry[i] <= queue_entry[(i + 1) % BUFFER_COUNT];
      end
    end
  end

  assign ready_valid = queue_count != 2'd0;
  assign ready_buffer = queue_entry[0][8:7];
  assign ready_offset = queue_entry[0][6:3];
  assign ready_fraction = queue_entry[0][2:0];

endmodule
