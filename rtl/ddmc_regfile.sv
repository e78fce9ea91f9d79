// AHB-Lite register file. Writes take effect in their data phase with no
// wait state; reads take one wait state, so the read data register is
// loaded in the first data-phase cycle from a registered address. It is reset
// by ahb_hresetn itself, so it serves an access in the first cycle after
// the release, while the rest of the core is still held in reset.
module ddmc_regfile
  import ddmc_pkg::*;
(
  input  logic        clk,
  input  logic        ahb_hresetn,
  input  logic        scan_en,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        irq,

  // settings
  output logic        enable,
  output logic [4:0]  prn,
  output logic [31:0] delay,
  output logic [31:0] doppler,
  output logic [31:0] intermediate_frequency,
  output logic [15:0] code_rate,
  output logic [3:0]  scale_coarse,
  output logic [3:0]  scale_fine,
  output logic [4:0]  integration,

  // status
  input  logic        filling,
  input  logic        coarse_busy,
  input  logic        fine_busy,
  input  logic        stream_busy,
  input  logic        sample_in_reset,
  input  logic        coarse_table_busy,
  input  logic        fine_table_busy,
  input  logic [15:0] next_period,

  // events
  input  logic        period_accepted,
  input  logic        busy_bank_event,
  input  logic        overrun_event,
  input  logic        early_event,
  input  logic        sample_reset_event,
  input  logic        epoch_word_event,
  input  logic [3:0]  epoch_offset,
  input  logic [2:0]  epoch_fraction,
  input  logic        map_sent_event,
  input  logic        coarse_map_done,
  input  logic        coarse_map_saturated,
  input  logic        fine_map_done,
  input  logic        fine_map_saturated,

  // peak and window
  input  logic [4:0]  peak_delay,
  input  logic [2:0]  peak_doppler,
  input  logic        peak_upper,
  input  logic [31:0] peak_sum,
  input  logic [15:0] peak_count,
  input  logic [31:0] window_status,

  // cycle figures of each array, valid with the last writes
  input  logic        coarse_pass_done,
  input  logic        coarse_block_done,
  input  logic        fine_pass_done,
  input  logic        fine_block_done,
  input  logic [15:0] coarse_pass_figure,
  input  logic [15:0] fine_pass_figure,
  input  logic [16:0] coarse_block_figure,
  input  logic [16:0] fine_block_figure,
  input  logic        handoff_figure_valid,
  input  logic [15:0] handoff_figure
);

  localparam int IRQ_BITS = 5;

  // Saturating counts, restarting from 0 at a clear. Each count is clocked
  // only in a cycle with its event or a clear, so there is no hold term.
  function automatic logic [7:0] count8(input logic [7:0] value, input logic event_in, input logic restart);
    if (restart) begin
      count8 = 8'(event_in);
    end else begin
      count8 = value + 8'(~&value);
    end
  endfunction

  function automatic logic [15:0] count16(input logic [15:0] value, input logic event_in, input logic restart);
    if (restart) begin
      count16 = 16'(event_in);
    end else begin
      count16 = value + 16'(~&value);
    end
  endfunction

  // The largest of the held figure and up to two new ones; the three
  // compares run side by side to keep the path short.
  function automatic logic [16:0] largest(input logic [16:0] held, input logic coarse_valid,
                                          input logic [16:0] coarse, input logic fine_valid,
                                          input logic [16:0] fine);
    logic coarse_wins;
    logic fine_wins;
    coarse_wins = coarse_valid & (coarse > held) & (~fine_valid | (coarse >= fine));
    fine_wins = fine_valid & (fine > held) & (~coarse_valid | (fine > coarse));
    if (coarse_wins) begin
      largest = coarse;
    end else if (fine_wins) begin
      largest = fine;
    end else begin
      largest = held;
    end
  endfunction

  // word addresses
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CTRL = 10'h001;
  localparam logic [9:0] ADDRESS_PRN = 10'h002;
  localparam logic [9:0] ADDRESS_DELAY = 10'h003;
  localparam logic [9:0] ADDRESS_DOPPLER = 10'h004;
  localparam logic [9:0] ADDRESS_IF = 10'h005;
  localparam logic [9:0] ADDRESS_CODE_RATE = 10'h006;
  localparam logic [9:0] ADDRESS_SCALE = 10'h007;
  localparam logic [9:0] ADDRESS_INTEGRATION = 10'h008;
  localparam logic [9:0] ADDRESS_IRQ_ENABLE = 10'h00A;
  localparam logic [9:0] ADDRESS_IRQ_STATUS = 10'h00B;
  localparam logic [9:0] ADDRESS_STATUS = 10'h00C;
  localparam logic [9:0] ADDRESS_PERIODS = 10'h00D;
  localparam logic [9:0] ADDRESS_DROPS = 10'h00E;
  localparam logic [9:0] ADDRESS_EPOCH = 10'h00F;
  localparam logic [9:0] ADDRESS_PEAK = 10'h010;
  localparam logic [9:0] ADDRESS_PEAK_SUM = 10'h011;
  localparam logic [9:0] ADDRESS_WINDOW = 10'h012;
  localparam logic [9:0] ADDRESS_PASS_CYCLES = 10'h013;
  localparam logic [9:0] ADDRESS_BLOCK_CYCLES = 10'h014;
  localparam logic [9:0] ADDRESS_HANDOFF_CYCLES = 10'h015;


  logic                transfer;
  logic                read_phase;
  logic                write_phase;
  logic [9:0]          address;
  logic                clear;
  logic                clear_pending;
  logic                settings_write;

  logic                pending;
  logic [IRQ_BITS-1:0] irq_enable;
  logic [IRQ_BITS-1:0] irq_status;
  logic [IRQ_BITS-1:0] irq_set;
  logic [IRQ_BITS-1:0] irq_clear;
  logic                period_done_event;
  logic                saturated_event;

  logic [15:0]         periods_accepted;
  logic [15:0]         maps_sent;
  logic [15:0]         maps_sent_next;
  logic [7:0]          overruns;
  logic [7:0]          busy_banks;
  logic [7:0]          early_epochs;
  logic [7:0]          sample_resets;
  logic [15:0]         epoch_words;
  logic [3:0]          last_offset;
  logic [2:0]          last_fraction;

  logic [15:0]         pass_cycles;
  logic [16:0]         block_cycles;
  logic [15:0]         handoff_cycles;

  logic                periods_clk;
  logic                overruns_clk;
  logic                busy_banks_clk;
  logic                early_epochs_clk;
  logic                sample_resets_clk;
  logic                epoch_words_clk;
  logic                pass_cycles_clk;
  logic                block_cycles_clk;
  logic                handoff_cycles_clk;

  logic [7:0]          revision;
  logic [31:0]         read_value;

  // address phase
  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];

  always_ff @(posedge clk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      read_phase <= 1'b0;
      write_phase <= 1'b0;
      ahb_hreadyout <= 1'b1;
    end else begin
      read_phase <= transfer & ~ahb_hwrite;
      write_phase <= transfer & ahb_hwrite & (ahb_hsize == 3'd2);
      ahb_hreadyout <= ~(transfer & ~ahb_hwrite);
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      address <= ahb_haddr[11:2];
    end
  end

  assign ahb_hresp = 1'b0;

  // data phase writes
  assign clear = write_phase & (address == ADDRESS_CTRL) & ahb_hwdata[8];

  // CLEAR is registered and carried out one cycle late, so ahb_hwdata
  // reaches only this flip-flop. Reads mask the counters and figures in the
  // cycle between, and their contents at the late clear are dropped, so
  // the registers read exactly as if cleared at once.
  always_ff @(posedge clk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      clear_pending <= 1'b0;
    end else begin
      clear_pending <= clear;
    end
  end
  assign settings_write = write_phase
                        & ((address == ADDRESS_PRN) | (address == ADDRESS_DELAY)
                         | (address == ADDRESS_DOPPLER) | (address == ADDRESS_IF)
                         | (address == ADDRESS_CODE_RATE) | (address == ADDRESS_SCALE)
                         | (address == ADDRESS_INTEGRATION));

  always_ff @(posedge clk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      enable <= 1'b0;
      prn <= 5'd0;
      delay <= 32'd0;
      doppler <= 32'd0;
      intermediate_frequency <= 32'd0;
      code_rate <= 16'd0;
      scale_coarse <= 4'd0;
      scale_fine <= 4'd0;
      integration <= 5'd1;
      irq_enable <= '0;
    end else if (write_phase) begin
      case (address)
        ADDRESS_CTRL: enable <= ahb_hwdata[0];
        ADDRESS_PRN: prn <= ahb_hwdata[4:0];
        ADDRESS_DELAY: delay <= ahb_hwdata;
        ADDRESS_DOPPLER: doppler <= ahb_hwdata;
        ADDRESS_IF: intermediate_frequency <= ahb_hwdata;
        ADDRESS_CODE_RATE: code_rate <= ahb_hwdata[15:0];
        ADDRESS_SCALE: begin
          scale_coarse <= ahb_hwdata[3:0];
          scale_fine <= ahb_hwdata[7:4];
        end
        ADDRESS_INTEGRATION: integration <= ahb_hwdata[4:0];
        ADDRESS_IRQ_ENABLE: irq_enable <= ahb_hwdata[IRQ_BITS-1:0];
        default: ;
      endcase
    end
  end

  // A write in the cycle of a copy is not in that copy, so it wins.
  always_ff @(posedge clk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      pending <= 1'b0;
    end else if (settings_write) begin
      pending <= 1'b1;
    end else if (period_accepted) begin
      pending <= 1'b0;
    end
  end

  // map events, in the cycle of the map's last write
  assign period_done_event = fine_map_done;
  assign saturated_event = (coarse_map_done & coarse_map_saturated) | (fine_map_done & fine_map_saturated);

  // interrupt
  assign irq_set = {sample_reset_event, saturated_event, overrun_event | busy_bank_event | early_event,
                    period_done_event, map_sent_event};
  assign irq_clear = (write_phase & (address == ADDRESS_IRQ_STATUS)) ? ahb_hwdata[IRQ_BITS-1:0] : '0;

  always_ff @(posedge clk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      irq <= |(irq_status & irq_enable);
    end
  end

  // Counters, each on its own gated clock. The reset opens every gate here,
  // so that a reset that starts low, without an edge, still acts in
  // simulation.
  ddmc_clock_gate u_periods_gate (
    .clk         (clk),
    .enable      (period_accepted | clear_pending | ~ahb_hresetn),
    .test_enable (scan_en),
    .gated_clk   (periods_clk)
  );

  ddmc_clock_gate u_overruns_gate (
    .clk         (clk),
    .enable      (overrun_event | clear_pending | ~ahb_hresetn),
    .test_enable (scan_en),
    .gated_clk   (overruns_clk)
  );

  ddmc_clock_gate u_busy_banks_gate (
    .clk         (clk),
    .enable      (busy_bank_event | clear_pending | ~ahb_hresetn),
    .test_enable (scan_en),
    .gated_clk   (busy_banks_clk)
  );

  ddmc_clock_gate u_early_epochs_gate (
    .clk         (clk),
    .enable      (early_event | clear_pending | ~ahb_hresetn),
    .test_enable (scan_en),
    .gated_clk   (early_epochs_clk)
  );

  ddmc_clock_gate u_sample_resets_gate (
    .clk         (clk),
    .enable      (sample_reset_event | clear_pending | ~ahb_hresetn),
    .test_enable (scan_en),
    .gated_clk   (sample_resets_clk)
  );

  ddmc_clock_gate u_epoch_words_gate (
    .clk         (clk),
    .enable      (epoch_word_event | clear_pending | ~ahb_hresetn),
    .test_enable (scan_en),
    .gated_clk   (epoch_words_clk)
  );

  always_ff @(posedge periods_clk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      periods_accepted <= 16'd0;
    end else begin
      periods_accepted <= count16(periods_accepted, period_accepted, clear_pending);
    end
  end

  always_ff @(posedge overruns_clk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      overruns <= 8'd0;
    end else begin
      overruns <= count8(overruns, overrun_event, clear_pending);
    end
  end

  always_ff @(posedge busy_banks_clk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      busy_banks <= 8'd0;
    end else begin
      busy_banks <= count8(busy_banks, busy_bank_event, clear_pending);
    end
  end

  always_ff @(posedge early_epochs_clk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      early_epochs <= 8'd0;
    end else begin
      early_epochs <= count8(early_epochs, early_event, clear_pending);
    end
  end

  always_ff @(posedge sample_resets_clk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      sample_resets <= 8'd0;
    end else begin
      sample_resets <= count8(sample_resets, sample_reset_event, clear_pending);
    end
  end

  always_ff @(posedge epoch_words_clk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      epoch_words <= 16'd0;
    end else begin
      epoch_words <= count16(epoch_words, epoch_word_event, clear_pending);
    end
  end

  // The map stream's event follows map_ready from the port, so the next
  // count is prepared a cycle ahead and the event only selects it.
  always_ff @(posedge clk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      maps_sent <= 16'd0;
      maps_sent_next <= 16'd1;
    end else if (clear_pending) begin
      maps_sent <= 16'(map_sent_event);
      maps_sent_next <= map_sent_event ? 16'd2 : 16'd1;
    end else if (map_sent_event) begin
      maps_sent <= maps_sent_next;
      maps_sent_next <= count16(maps_sent_next, 1'b1, 1'b0);
    end
  end

  always_ff @(posedge clk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      last_offset <= 4'd0;
      last_fraction <= 3'd0;
    end else if (epoch_word_event) begin
      last_offset <= epoch_offset;
      last_fraction <= epoch_fraction;
    end
  end

  // cycle figures, largest seen, each clocked at a figure or a clear
  ddmc_clock_gate u_pass_cycles_gate (
    .clk         (clk),
    .enable      (coarse_pass_done | fine_pass_done | clear_pending | ~ahb_hresetn),
    .test_enable (scan_en),
    .gated_clk   (pass_cycles_clk)
  );

  ddmc_clock_gate u_block_cycles_gate (
    .clk         (clk),
    .enable      (coarse_block_done | fine_block_done | clear_pending | ~ahb_hresetn),
    .test_enable (scan_en),
    .gated_clk   (block_cycles_clk)
  );

  ddmc_clock_gate u_handoff_cycles_gate (
    .clk         (clk),
    .enable      (handoff_figure_valid | clear_pending | ~ahb_hresetn),
    .test_enable (scan_en),
    .gated_clk   (handoff_cycles_clk)
  );

  always_ff @(posedge pass_cycles_clk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      pass_cycles <= 16'd0;
    end else begin
      pass_cycles <= 16'(largest(clear_pending ? 17'd0 : 17'(pass_cycles), coarse_pass_done,
                                 17'(coarse_pass_figure), fine_pass_done, 17'(fine_pass_figure)));
    end
  end

  always_ff @(posedge block_cycles_clk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      block_cycles <= 17'd0;
    end else begin
      block_cycles <= largest(clear_pending ? 17'd0 : block_cycles, coarse_block_done,
                              coarse_block_figure, fine_block_done, fine_block_figure);
    end
  end

  always_ff @(posedge handoff_cycles_clk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      handoff_cycles <= 16'd0;
    end else begin
      handoff_cycles <= 16'(largest(clear_pending ? 17'd0 : 17'(handoff_cycles), handoff_figure_valid,
                                    17'(handoff_figure), 1'b0, 17'd0));
    end
  end

  // revision byte
  ddmc_revision u_revision (
    .revision (revision)
  );

  // read data, loaded in the first data-phase cycle
  function automatic logic [31:0] cleared(input logic [31:0] value);
    cleared = clear_pending ? 32'd0 : value;
  endfunction

  always_comb begin
    case (address)
      ADDRESS_ID: read_value = {16'hDD3C, revision, 8'(LAG_COLUMNS)};
      ADDRESS_CTRL: read_value = {31'd0, enable};
      ADDRESS_PRN: read_value = {27'd0, prn};
      ADDRESS_DELAY: read_value = delay;
      ADDRESS_DOPPLER: read_value = doppler;
      ADDRESS_IF: read_value = intermediate_frequency;
      ADDRESS_CODE_RATE: read_value = {16'd0, code_rate};
      ADDRESS_SCALE: read_value = {24'd0, scale_fine, scale_coarse};
      ADDRESS_INTEGRATION: read_value = {27'd0, integration};
      ADDRESS_IRQ_ENABLE: read_value = {27'd0, irq_enable};
      ADDRESS_IRQ_STATUS: read_value = {27'd0, irq_status};
      ADDRESS_STATUS: read_value = {next_period, 8'd0, fine_table_busy, coarse_table_busy, sample_in_reset,
                                    pending, stream_busy, fine_busy, coarse_busy, filling};
      ADDRESS_PERIODS: read_value = cleared({maps_sent, periods_accepted});
      ADDRESS_DROPS: read_value = cleared({sample_resets, early_epochs, busy_banks, overruns});
      ADDRESS_EPOCH: read_value = {clear_pending ? 16'd0 : epoch_words, 9'd0, last_fraction, last_offset};
      ADDRESS_PEAK: read_value = {peak_count, 3'd0, peak_upper, 1'b0, peak_doppler, 3'd0, peak_delay};
      ADDRESS_PEAK_SUM: read_value = peak_sum;
      ADDRESS_WINDOW: read_value = window_status;
      ADDRESS_PASS_CYCLES: read_value = cleared({16'd0, pass_cycles});
      ADDRESS_BLOCK_CYCLES: read_value = cleared({15'd0, block_cycles});
      ADDRESS_HANDOFF_CYCLES: read_value = cleared({16'd0, handoff_cycles});
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      ahb_hrdata <= 32'd0;
    end else if (read_phase) begin
      ahb_hrdata <= read_value;
    end
  end

endmodule
