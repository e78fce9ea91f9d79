// Reference model of the correlator, cycle-exact at the ports. The sample
// domain and the core-side synchronizers are kept as registers, because their
// timing is visible; the rest runs as a cycle counter with scheduled events.
// Map contents are computed in one go at each block's last map write, from the
// buffer and the period's settings, with the arithmetic of the specification.
module ddmc_model
  import ddmc_pkg::*;
(
  input  logic        clk,
  input  logic        ahb_hresetn,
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

  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic [1:0]  smp_data,

  input  logic        nav_epoch,

  output logic        map_valid,
  input  logic        map_ready,
  output logic [31:0] map_data,
  output logic        map_last
);

  localparam int L = LAG_COLUMNS;
  localparam int BINS = 2 * L;
  localparam int P = 16384 + 4 * L;
  localparam longint Q = 64'd4290772992;
  localparam longint CHIP = 64'd4194304;
  localparam longint MAP_MAX = 64'hFFFF_FFFF;
  localparam int MAP_WORDS = 4 + 16 * L;

  typedef enum int {FREE, FILLING, READY, COARSE, WAITING, FINE} buffer_state_t;

  typedef struct {
    int     buffer;
    int     offset;
    int     fraction;
    int     bank;
    bit     first;
    bit     last;
    longint start;
    longint last_write;
    bit     handoff;
  } block_t;

  // ---------------------------------------------------------------------
  // code and carrier tables

  int g2_taps [32][2] = '{
    '{2, 6}, '{3, 7}, '{4, 8}, '{5, 9}, '{1, 9}, '{2, 10}, '{1, 8}, '{2, 9},
    '{3, 10}, '{2, 3}, '{3, 4}, '{5, 6}, '{6, 7}, '{7, 8}, '{8, 9}, '{9, 10},
    '{1, 4}, '{2, 5}, '{3, 6}, '{4, 7}, '{5, 8}, '{6, 9}, '{1, 3}, '{4, 6},
    '{5, 7}, '{6, 8}, '{7, 9}, '{8, 10}, '{1, 6}, '{2, 7}, '{3, 8}, '{4, 9}
  };
  int cos_table [8] = '{2, 1, -1, -2, -2, -1, 1, 2};
  int sin_table [8] = '{1, 2, 2, 1, -1, -2, -2, -1};

  byte code_chips [33][1023];
  bit  code_ready [33];

  function automatic void make_code(int prn);
    bit [10:1] g1;
    bit [10:1] g2;
    bit        feedback1;
    bit        feedback2;
    if (code_ready[prn])
      return;
    g1 = '1;
    g2 = '1;
    for (int i = 0; i < 1023; i++) begin
      code_chips[prn][i] = byte'(g1[10] ^ g2[g2_taps[prn-1][0]] ^ g2[g2_taps[prn-1][1]]);
      feedback1 = g1[3] ^ g1[10];
      feedback2 = g2[2] ^ g2[3] ^ g2[6] ^ g2[8] ^ g2[9] ^ g2[10];
      g1 = {g1[9:1], feedback1};
      g2 = {g2[9:1], feedback2};
    end
    code_ready[prn] = 1;
  endfunction

  function automatic longint modq(longint value);
    longint result;
    result = value % Q;
    if (result < 0)
      result += Q;
    return result;
  endfunction

  function automatic longint wrap_signed(longint value, int bits);
    longint span;
    longint result;
    span = longint'(1) << bits;
    result = value & (span - 1);
    if (result >= (span >> 1))
      result -= span;
    return result;
  endfunction

  function automatic longint scaled(longint value, int shift);
    longint result;
    result = value >>> shift;
    if (result > 32767)
      result = 32767;
    if (result < -32768)
      result = -32768;
    return result;
  endfunction

  // ---------------------------------------------------------------------
  // sample domain

  logic        smp_sync_first;
  logic        smp_sync_out;
  logic [1:0]  pin;
  logic        pin_valid;
  logic [3:0]  slot;
  logic [29:0] packing;
  logic [31:0] held_word = '0;
  logic        toggle;

  always @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      smp_sync_first <= 1'b0;
      smp_sync_out <= 1'b0;
      pin <= '0;
      pin_valid <= 1'b0;
      slot <= '0;
      packing <= '0;
      toggle <= 1'b0;
    end else begin
      smp_sync_first <= 1'b1;
      smp_sync_out <= smp_sync_first;
      if (smp_sync_out) begin
        pin <= smp_data;
        pin_valid <= 1'b1;
        if (pin_valid) begin
          slot <= slot + 4'd1;
          if (slot == 4'd15) begin
            held_word <= {pin, packing};
            toggle <= ~toggle;
          end else begin
            packing[2*slot +: 2] <= pin;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // core-side synchronizers, never reset

  logic toggle_sync_1 = 1'b0;
  logic toggle_sync_2 = 1'b0;
  logic toggle_delayed = 1'b0;
  logic toggle_reference = 1'b0;
  logic reset_sync_1 = 1'b1;
  logic reset_sync_2 = 1'b1;
  logic reset_previous = 1'b1;

  always @(posedge clk) begin
    toggle_sync_1 <= toggle;
    toggle_sync_2 <= toggle_sync_1;
    toggle_delayed <= toggle_sync_2;
    toggle_reference <= toggle_delayed;
    reset_sync_1 <= ~smp_sync_out;
    reset_sync_2 <= reset_sync_1;
    reset_previous <= reset_sync_2;
  end

  // ---------------------------------------------------------------------
  // core state

  longint now;
  bit [2:0] reset_pipe;

  // AHB slave
  bit          write_pending;
  bit [9:0]    write_index;
  bit          write_word;
  bit          read_pending;
  bit          read_second;
  bit [9:0]    read_index;
  bit          readyout;
  bit [31:0]   rdata;
  bit          irq_out;

  // registers
  bit          enable;
  bit [4:0]    prn_reg;
  bit [31:0]   delay_reg;
  bit [31:0]   doppler_reg;
  bit [31:0]   if_reg;
  bit [15:0]   code_rate_reg;
  bit [7:0]    scale_reg;
  bit [4:0]    integration_reg;
  bit [4:0]    irq_enable;
  bit [4:0]    irq_status;
  bit          pending;
  bit [15:0]   period_counter;
  bit [15:0]   periods_accepted;
  bit [15:0]   maps_sent;
  bit [7:0]    overruns;
  bit [7:0]    busy_banks;
  bit [7:0]    early_epochs;
  bit [7:0]    sample_resets;
  bit [3:0]    epoch_offset;
  bit [2:0]    epoch_fraction;
  bit [3:0]    epoch_offset_next;
  bit [2:0]    epoch_fraction_next;
  bit [15:0]   epoch_words;
  bit [4:0]    peak_delay;
  bit [2:0]    peak_doppler;
  bit          peak_upper;
  bit [15:0]   peak_blocks;
  bit [31:0]   peak_sum;
  bit [31:0]   window_reg;
  bit [31:0]   pass_figure;
  bit [31:0]   block_figure;
  bit [31:0]   handoff_figure;

  // word receiver, epoch placement and buffers
  bit          epoch_pin;
  int          since_word;
  bit          count_valid;
  bit          epoch_waiting;
  int          waiting_offset;
  int          waiting_fraction;
  buffer_state_t buffer_state [3];
  int          buffer_words [3];
  int          buffer_offset [3];
  int          buffer_fraction [3];
  bit [31:0]   buffer_data [3][1024];
  int          filling;
  int          ready_queue [$];

  // periods and banks
  int          blocks_left;
  int          current_bank;
  int          next_bank;
  bit          bank_busy [2];
  int          bank_prn [2];
  bit [31:0]   bank_delay [2];
  bit [31:0]   bank_doppler [2];
  bit [31:0]   bank_if [2];
  longint      bank_rate [2];
  int          bank_coarse_shift [2];
  int          bank_fine_shift [2];
  int          bank_blocks [2];
  bit [4:0]    bank_integration [2];
  bit [15:0]   bank_number [2];
  int          bank_pair_delay [2];
  int          bank_pair_doppler [2];
  bit          bank_pair_upper [2];
  longint      bank_centre [2];
  bit [31:0]   bank_fine_carrier [2];
  longint      coarse_map [2][8][BINS];
  longint      fine_map [2][8][BINS];
  bit          coarse_saturated [2];
  bit          fine_saturated [2];
  bit          coarse_complete [2];
  bit          fine_complete [2];

  // arrays and tables
  bit          coarse_holding;
  block_t      coarse_block;
  longint      coarse_refill_first;
  longint      coarse_refill_last;
  bit          coarse_table_valid;
  int          coarse_table_prn;
  bit          fine_holding;
  block_t      fine_block;
  block_t      fine_queue [$];
  longint      fine_refill_first;
  longint      fine_refill_last;
  bit          fine_table_valid;
  int          fine_table_prn;

  // tracker results waiting for their register cycle
  bit          peak_scheduled;
  longint      peak_cycle;
  int          peak_next_delay;
  int          peak_next_doppler;
  bit          peak_next_upper;
  longint      peak_next_sum;
  bit          window_scheduled;
  longint      window_cycle;
  bit [31:0]   window_next;

  // map stream
  int          stream_order_bank [$];
  bit          stream_order_fine [$];
  bit          stream_busy;
  int          stream_countdown;
  int          stream_bank;
  bit          stream_fine;
  int          stream_index;
  bit          stream_valid;
  bit [31:0]   stream_data;
  bit          stream_last;

  // blocks mapped, read by the testbench
  int          blocks_mapped_coarse;
  int          blocks_mapped_fine;

  // ---------------------------------------------------------------------
  // block arithmetic

  int samples [16368];
  int mixed_i [4][16368];
  int mixed_q [4][16368];
  int replica [16384];

  function automatic int sample_value(int buffer, int position);
    bit [1:0] code;
    int       magnitude;
    code = buffer_data[buffer][position >> 4][2*(position & 15) +: 2];
    magnitude = code[0] ? 3 : 1;
    return code[1] ? -magnitude : magnitude;
  endfunction

  // One array's accumulators for one pass, I and Q of row r and column c.
  task automatic pass_sums(input bit fine, input block_t block, input int pass,
                           output longint sum_i [4][12], output longint sum_q [4][12]);
    int      half;
    int      group;
    int      bank;
    int      prn;
    longint  rate;
    bit [31:0] increment;
    bit [31:0] phase;
    int      step;

    half = pass >> 1;
    group = pass & 1;
    bank = block.bank;
    prn = bank_prn[bank];
    rate = bank_rate[bank];
    make_code(prn);

    for (int n = 0; n < 16368; n++)
      samples[n] = sample_value(block.buffer, block.offset + n);

    // carrier mixing
    for (int r = 0; r < 4; r++) begin
      int m;
      m = 4 * half + r;
      if (!fine)
        increment = bank_if[bank] + bank_doppler[bank] + 32'(longint'(m - 4) * 131210);
      else
        increment = bank_fine_carrier[bank] + 32'(longint'(m - 4) * 26242);
      phase = '0;
      for (int n = 0; n < 16368; n++) begin
        step = int'(phase[31:29]);
        mixed_i[r][n] = samples[n] * cos_table[step];
        mixed_q[r][n] = samples[n] * sin_table[step];
        phase = phase + increment;
      end
    end

    for (int r = 0; r < 4; r++)
      for (int c = 0; c < 12; c++) begin
        sum_i[r][c] = 0;
        sum_q[r][c] = 0;
      end

    if (!fine) begin
      longint code_phase;
      int     chip;
      int     value;
      code_phase = modq(-longint'(bank_delay[bank]) - longint'(group * L - L) * CHIP
                        - ((longint'(block.fraction) * rate) >>> 3));
      for (int n = 0; n < 16368; n++) begin
        chip = int'(code_phase >> 22);
        for (int c = 0; c < L; c++) begin
          value = code_chips[prn][(chip - c + 1023) % 1023] ? -1 : 1;
          for (int r = 0; r < 4; r++) begin
            sum_i[r][c] += mixed_i[r][n] * value;
            sum_q[r][c] += mixed_q[r][n] * value;
          end
        end
        code_phase = code_phase + rate;
        if (code_phase >= Q)
          code_phase -= Q;
      end
      for (int r = 0; r < 4; r++)
        for (int c = 0; c < L; c++) begin
          sum_i[r][c] = wrap_signed(sum_i[r][c], COARSE_ACCUMULATOR_BITS);
          sum_q[r][c] = wrap_signed(sum_q[r][c], COARSE_ACCUMULATOR_BITS);
        end
    end else begin
      // base replica r[i] for i from -16, stored at i + 16
      longint base;
      base = modq(2 * rate - bank_centre[bank] - longint'(group * L - L) * 209715);
      for (int i = -16; i < 16368; i++)
        replica[i + 16] = code_chips[prn][int'(modq(base + longint'(i) * rate) >> 22)] ? -1 : 1;
      for (int c = 0; c < L; c++) begin
        int tau;
        int delay;
        int mu;
        tau = (1024 * c + 2) / 5 + 32 * block.fraction;
        delay = (tau + 255) >> 8;
        mu = 256 * delay - tau;
        for (int n = 0; n < 16368; n++) begin
          longint xm1;
          longint x0;
          longint x1;
          longint x2;
          longint c0;
          longint c1;
          longint c2;
          longint c3;
          longint t;
          longint y;
          xm1 = replica[n - delay - 3 + 16];
          x0 = replica[n - delay - 2 + 16];
          x1 = replica[n - delay - 1 + 16];
          x2 = replica[n - delay + 16];
          c0 = 6 * x0;
          c1 = -2 * xm1 - 3 * x0 + 6 * x1 - x2;
          c2 = 3 * xm1 - 6 * x0 + 3 * x1;
          c3 = -xm1 + 3 * x0 - 3 * x1 + x2;
          t = c3 * mu + 256 * c2;
          t = (t * mu) >>> 8;
          t = t + 256 * c1;
          t = (t * mu) >>> 8;
          t = t + 256 * c0;
          y = t >>> 4;
          for (int r = 0; r < 4; r++) begin
            sum_i[r][c] += mixed_i[r][n] * y;
            sum_q[r][c] += mixed_q[r][n] * y;
          end
        end
      end
      for (int r = 0; r < 4; r++)
        for (int c = 0; c < L; c++) begin
          sum_i[r][c] = wrap_signed(sum_i[r][c], FINE_ACCUMULATOR_BITS);
          sum_q[r][c] = wrap_signed(sum_q[r][c], FINE_ACCUMULATOR_BITS);
        end
    end
  endtask

  // Power unit over a whole block: every bin of every pass into the bank.
  task automatic map_block(input bit fine, input block_t block);
    longint sum_i [4][12];
    longint sum_q [4][12];
    longint i_scaled;
    longint q_scaled;
    longint power;
    longint total;
    int     shift;
    int     m;
    int     j;
    shift = fine ? bank_fine_shift[block.bank] : bank_coarse_shift[block.bank];
    for (int pass = 0; pass < 4; pass++) begin
      pass_sums(fine, block, pass, sum_i, sum_q);
      for (int r = 0; r < 4; r++)
        for (int c = 0; c < L; c++) begin
          m = 4 * (pass >> 1) + r;
          j = (pass & 1) * L + c;
          i_scaled = scaled(sum_i[r][c], shift);
          q_scaled = scaled(sum_q[r][c], shift);
          power = i_scaled * i_scaled + q_scaled * q_scaled;
          if (fine) begin
            total = block.first ? power : fine_map[block.bank][m][j] + power;
            if (total > MAP_MAX) begin
              total = MAP_MAX;
              fine_saturated[block.bank] = 1'b1;
            end
            fine_map[block.bank][m][j] = total;
          end else begin
            total = block.first ? power : coarse_map[block.bank][m][j] + power;
            if (total > MAP_MAX) begin
              total = MAP_MAX;
              coarse_saturated[block.bank] = 1'b1;
            end
            coarse_map[block.bank][m][j] = total;
          end
        end
    end
  endtask

  // Peak tracker over the coarse map as written by this block.
  task automatic track_block(input int bank, output int best_delay, output int best_doppler,
                             output bit best_upper, output longint best_sum);
    longint held_sum;
    int     held_delay;
    bit     held_upper;
    longint sum;
    best_sum = -1;
    best_delay = 0;
    best_doppler = 0;
    best_upper = 1'b0;
    for (int m = 0; m < 8; m++) begin
      held_sum = -1;
      held_delay = 0;
      held_upper = 1'b0;
      for (int d = 0; d < BINS - 1; d++) begin
        sum = coarse_map[bank][m][d] + coarse_map[bank][m][d+1];
        if (d == 0 || sum > held_sum) begin
          held_sum = sum;
          held_delay = d;
          held_upper = coarse_map[bank][m][d+1] > coarse_map[bank][m][d];
        end
      end
      if (m == 0 || held_sum > best_sum || (held_sum == best_sum && held_delay < best_delay)) begin
        best_sum = held_sum;
        best_delay = held_delay;
        best_doppler = m;
        best_upper = held_upper;
      end
    end
  endtask

  function automatic bit [31:0] map_word(int bank, bit fine, int index);
    bit [31:0] word;
    int        bin;
    case (index)
      0: word = {4'hD, 3'b000, fine, 8'(BINS), bank_number[bank]};
      1: word = fine ? 32'(bank_centre[bank]) : bank_delay[bank];
      2: word = fine ? bank_doppler[bank] + 32'(longint'(bank_pair_doppler[bank] - 4) * 131210)
                     : bank_doppler[bank];
      3: begin
        word = '0;
        word[0] = fine ? fine_saturated[bank] : coarse_saturated[bank];
        word[12:8] = 5'(bank_pair_delay[bank]);
        word[18:16] = 3'(bank_pair_doppler[bank]);
        word[20] = bank_pair_upper[bank];
        word[28:24] = bank_integration[bank];
      end
      default: begin
        bin = index - 4;
        word = fine ? 32'(fine_map[bank][bin / BINS][bin % BINS])
                    : 32'(coarse_map[bank][bin / BINS][bin % BINS]);
      end
    endcase
    return word;
  endfunction

  // ---------------------------------------------------------------------
  // register read

  function automatic bit [31:0] register_value(bit [9:0] index, bit [7:0] status_low);
    bit [31:0] value;
    value = '0;
    case (index)
      10'h000: value = {16'hDD3C, REVISION, 8'(L)};
      10'h001: value[0] = enable;
      10'h002: value[4:0] = prn_reg;
      10'h003: value = delay_reg;
      10'h004: value = doppler_reg;
      10'h005: value = if_reg;
      10'h006: value[15:0] = code_rate_reg;
      10'h007: value[7:0] = scale_reg;
      10'h008: value[4:0] = integration_reg;
      10'h009: value = '0;
      10'h00A: value[4:0] = irq_enable;
      10'h00B: value[4:0] = irq_status;
      10'h00C: value = {period_counter, 8'h00, status_low};
      10'h00D: value = {maps_sent, periods_accepted};
      10'h00E: value = {sample_resets, early_epochs, busy_banks, overruns};
      10'h00F: value = {epoch_words, 9'h000, epoch_fraction, epoch_offset};
      10'h010: value = {peak_blocks, 3'b000, peak_upper, 1'b0, peak_doppler, 3'b000, peak_delay};
      10'h011: value = peak_sum;
      10'h012: value = window_reg;
      10'h013: value = pass_figure;
      10'h014: value = block_figure;
      10'h015: value = handoff_figure;
      default: value = '0;
    endcase
    return value;
  endfunction

  function automatic bit [7:0] saturating_add8(bit [7:0] value, bit increment);
    return (increment && value != 8'hFF) ? value + 8'd1 : value;
  endfunction

  function automatic bit [15:0] saturating_add16(bit [15:0] value, bit increment);
    return (increment && value != 16'hFFFF) ? value + 16'd1 : value;
  endfunction

  function automatic int lowest_free();
    for (int b = 0; b < 3; b++)
      if (buffer_state[b] == FREE)
        return b;
    return -1;
  endfunction

  // ---------------------------------------------------------------------
  // reset

  task automatic reset_core();
    reset_pipe = '0;
    write_pending = 0;
    read_pending = 0;
    read_second = 0;
    readyout = 1;
    rdata = '0;
    irq_out = 0;

    enable = 0;
    prn_reg = '0;
    delay_reg = '0;
    doppler_reg = '0;
    if_reg = '0;
    code_rate_reg = '0;
    scale_reg = '0;
    integration_reg = 5'd1;
    irq_enable = '0;
    irq_status = '0;
    pending = 0;
    period_counter = '0;
    periods_accepted = '0;
    maps_sent = '0;
    overruns = '0;
    busy_banks = '0;
    early_epochs = '0;
    sample_resets = '0;
    epoch_offset = '0;
    epoch_fraction = '0;
    epoch_words = '0;
    peak_delay = '0;
    peak_doppler = '0;
    peak_upper = 0;
    peak_blocks = '0;
    peak_sum = '0;
    window_reg = '0;
    pass_figure = '0;
    block_figure = '0;
    handoff_figure = '0;

    epoch_pin = 0;
    since_word = 0;
    count_valid = 0;
    epoch_waiting = 0;
    waiting_offset = 0;
    waiting_fraction = 0;
    for (int b = 0; b < 3; b++) begin
      buffer_state[b] = FREE;
      buffer_words[b] = 0;
    end
    filling = -1;
    ready_queue.delete();

    blocks_left = 0;
    current_bank = 0;
    next_bank = 0;
    for (int b = 0; b < 2; b++) begin
      bank_busy[b] = 0;
      coarse_complete[b] = 0;
      fine_complete[b] = 0;
    end
    coarse_holding = 0;
    coarse_refill_first = -1;
    coarse_refill_last = -1;
    coarse_table_valid = 0;
    fine_holding = 0;
    fine_queue.delete();
    fine_refill_first = -1;
    fine_refill_last = -1;
    fine_table_valid = 0;
    peak_scheduled = 0;
    window_scheduled = 0;

    stream_order_bank.delete();
    stream_order_fine.delete();
    stream_busy = 0;
    stream_countdown = 0;
    stream_valid = 0;
    stream_data = '0;
    stream_last = 0;
  endtask

  // ---------------------------------------------------------------------
  // one core cycle

  // Every decision below reads the state of the cycle that is ending, so
  // changes that become visible in the next cycle are applied last.
  task automatic core_cycle();
    bit        core_in_reset;
    bit        seen;
    bit        received;
    bit [31:0] word;
    int        count;
    bit        epoch_now;
    bit [31:0] position;
    bit [7:0]  status_low;
    bit [31:0] read_value;
    bit        coarse_was_holding;
    bit        fine_was_holding;
    bit        fine_was_refilling;
    bit        coarse_was_refilling;
    int        fine_waiting;

    // events of this cycle
    bit        overrun_event;
    bit        early_event;
    bit        busy_event;
    bit        reset_event;
    bit        accept_event;
    bit        epoch_word_event;
    bit        map_sent_event;
    bit        period_done_event;
    bit        saturated_event;
    bit        peak_event;
    bit        window_event;
    bit        fine_starting;
    longint    pass_record;
    longint    block_record;
    longint    handoff_record;
    int        drop_buffer;
    int        free_buffer;
    int        free_bank;
    int        coarse_done_bank;
    int        fine_done_bank;
    bit        coarse_table_done;
    bit        fine_table_done;

    // write side of the AHB slave
    bit        settings_write;
    bit        clear;
    bit [4:0]  irq_clear;

    core_in_reset = !reset_pipe[2];
    overrun_event = 0;
    early_event = 0;
    busy_event = 0;
    reset_event = 0;
    accept_event = 0;
    epoch_word_event = 0;
    map_sent_event = 0;
    period_done_event = 0;
    saturated_event = 0;
    peak_event = 0;
    window_event = 0;
    fine_starting = 0;
    pass_record = -1;
    block_record = -1;
    handoff_record = -1;
    drop_buffer = -1;
    free_buffer = -1;
    free_bank = -1;
    coarse_done_bank = -1;
    fine_done_bank = -1;
    coarse_table_done = 0;
    fine_table_done = 0;

    coarse_was_holding = coarse_holding;
    fine_was_holding = fine_holding;
    coarse_was_refilling = now >= coarse_refill_first && now <= coarse_refill_last;
    fine_was_refilling = now >= fine_refill_first && now <= fine_refill_last;
    fine_waiting = fine_queue.size();

    // register values of this cycle
    status_low = '0;
    status_low[0] = filling >= 0;
    status_low[1] = coarse_holding && now >= coarse_block.start;
    status_low[2] = fine_holding;
    status_low[3] = stream_busy;
    status_low[4] = pending;
    status_low[5] = reset_sync_2;
    status_low[6] = coarse_was_refilling;
    status_low[7] = fine_was_refilling;
    read_value = register_value(read_index, status_low);
    irq_out = |(irq_status & irq_enable);

    if (!core_in_reset) begin
      seen = reset_sync_2;
      received = !seen && (toggle_delayed != toggle_reference);
      word = held_word;
      count = received ? 0 : since_word;

      // Until the first word after a reset of either domain the count does
      // not follow the packer, so an epoch is taken only from that word on.
      epoch_now = epoch_pin && enable && !seen && (count_valid || received);
      reset_event = seen && !reset_previous;

      // fine array: passes, block end, start and table refills
      if (fine_was_holding) begin
        longint first_read;
        first_read = fine_block.start + 2;
        if (now == first_read && fine_block.handoff)
          handoff_record = first_read - fine_block.last_write;
        for (int k = 0; k < 4; k++)
          if (now == first_read + k * (P + 1) + P - 1)
            pass_record = P;
        if (now == fine_block.start + 4 * P + 4) begin
          block_record = 4 * P + 3;
          map_block(1, fine_block);
          blocks_mapped_fine++;
          if (fine_block.last) begin
            fine_done_bank = fine_block.bank;
            period_done_event = 1;
            if (fine_saturated[fine_block.bank])
              saturated_event = 1;
          end
          free_buffer = fine_block.buffer;
          fine_holding = 0;
        end
      end else if (!fine_was_refilling) begin
        if (fine_waiting > 0) begin
          if (fine_table_valid && fine_table_prn == bank_prn[fine_queue[0].bank]) begin
            if (now >= fine_queue[0].last_write + 5) begin
              fine_block = fine_queue.pop_front();
              fine_block.start = now;
              buffer_state[fine_block.buffer] = FINE;
              fine_holding = 1;
              fine_starting = 1;
            end
          end else begin
            fine_table_valid = 0;
            fine_table_prn = bank_prn[fine_queue[0].bank];
            fine_refill_first = now + 1;
            fine_refill_last = now + 1024;
          end
        end else if (coarse_was_holding
                     && !(fine_table_valid && fine_table_prn == bank_prn[coarse_block.bank])) begin
          fine_table_valid = 0;
          fine_table_prn = bank_prn[coarse_block.bank];
          fine_refill_first = now + 1;
          fine_refill_last = now + 1024;
        end
      end
      if (fine_was_refilling && now == fine_refill_last)
        fine_table_done = 1;

      // coarse array: acceptance, passes and block end
      if (!coarse_was_holding) begin
        if (!coarse_was_refilling && ready_queue.size() > 0) begin
          int     buffer;
          block_t block;
          buffer = ready_queue.pop_front();
          if (blocks_left == 0 && bank_busy[next_bank]) begin
            busy_event = 1;
            drop_buffer = buffer;
          end else begin
            if (blocks_left == 0) begin
              int bank;
              bank = next_bank;
              next_bank = 1 - next_bank;
              current_bank = bank;
              bank_busy[bank] = 1;
              bank_prn[bank] = int'(prn_reg) + 1;
              bank_delay[bank] = delay_reg;
              bank_doppler[bank] = doppler_reg;
              bank_if[bank] = if_reg;
              bank_rate[bank] = 262144 + longint'($signed(code_rate_reg));
              bank_coarse_shift[bank] = int'(scale_reg[3:0]);
              bank_fine_shift[bank] = int'(scale_reg[7:4]);
              bank_blocks[bank] = integration_reg == 0 ? 1 : int'(integration_reg);
              bank_integration[bank] = integration_reg;
              bank_number[bank] = period_counter;
              coarse_saturated[bank] = 0;
              fine_saturated[bank] = 0;
              coarse_complete[bank] = 0;
              fine_complete[bank] = 0;
              blocks_left = bank_blocks[bank];
              stream_order_bank.push_back(bank);
              stream_order_fine.push_back(0);
              stream_order_bank.push_back(bank);
              stream_order_fine.push_back(1);
              accept_event = 1;
              block.first = 1;
            end else begin
              block.first = 0;
            end
            blocks_left--;
            block.last = blocks_left == 0;
            block.bank = current_bank;
            block.buffer = buffer;
            block.offset = buffer_offset[buffer];
            block.fraction = buffer_fraction[buffer];
            block.handoff = 0;
            buffer_state[buffer] = COARSE;
            if (coarse_table_valid && coarse_table_prn == bank_prn[current_bank]) begin
              block.start = now + 1;
            end else begin
              coarse_table_valid = 0;
              coarse_table_prn = bank_prn[current_bank];
              coarse_refill_first = now + 1;
              coarse_refill_last = now + 1024;
              block.start = now + 1025;
            end
            block.last_write = block.start + 4 * P + 4;
            coarse_block = block;
            coarse_holding = 1;
          end
        end
      end else begin
        longint first_read;
        first_read = coarse_block.start + 2;
        for (int k = 0; k < 4; k++)
          if (now == first_read + k * (P + 1) + P - 1)
            pass_record = P;
        if (now == coarse_block.last_write) begin
          int     best_delay;
          int     best_doppler;
          bit     best_upper;
          longint best_sum;
          int     bank;
          bank = coarse_block.bank;
          block_record = 4 * P + 3;
          map_block(0, coarse_block);
          track_block(bank, best_delay, best_doppler, best_upper, best_sum);
          blocks_mapped_coarse++;
          peak_scheduled = 1;
          peak_cycle = now + 4;
          peak_next_delay = best_delay;
          peak_next_doppler = best_doppler;
          peak_next_upper = best_upper;
          peak_next_sum = best_sum;
          if (coarse_block.first) begin
            bank_pair_delay[bank] = best_delay;
            bank_pair_doppler[bank] = best_doppler;
            bank_pair_upper[bank] = best_upper;
            bank_centre[bank] = modq(longint'(bank_delay[bank]) + longint'(best_delay - L) * CHIP
                                     + (best_upper ? 64'd3670016 : 64'd1048576));
            bank_fine_carrier[bank] = bank_if[bank] + bank_doppler[bank]
                                      + 32'(longint'(best_doppler - 4) * 131210);
            window_scheduled = 1;
            window_cycle = now + 4;
            window_next = 32'(bank_centre[bank]);
          end
          if (coarse_block.last) begin
            coarse_done_bank = bank;
            if (coarse_saturated[bank])
              saturated_event = 1;
          end
          coarse_block.handoff = !fine_was_holding && !fine_was_refilling;
          buffer_state[coarse_block.buffer] = WAITING;
          fine_queue.push_back(coarse_block);
          coarse_holding = 0;
        end
      end
      if (coarse_was_refilling && now == coarse_refill_last)
        coarse_table_done = 1;

      // word receiver and buffers
      if (received) begin
        if (epoch_waiting) begin
          epoch_word_event = 1;
          if (filling >= 0 && buffer_words[filling] < ((buffer_offset[filling] + 16367) >> 4)) begin
            early_event = 1;
            buffer_offset[filling] = waiting_offset;
            buffer_fraction[filling] = waiting_fraction;
            buffer_data[filling][0] = word;
            buffer_words[filling] = 1;
          end else begin
            int b;
            if (filling >= 0) begin
              buffer_data[filling][buffer_words[filling]] = word;
              buffer_words[filling]++;
              buffer_state[filling] = READY;
              ready_queue.push_back(filling);
              filling = -1;
            end
            b = lowest_free();
            if (b < 0) begin
              overrun_event = 1;
            end else begin
              filling = b;
              buffer_state[b] = FILLING;
              buffer_offset[b] = waiting_offset;
              buffer_fraction[b] = waiting_fraction;
              buffer_data[b][0] = word;
              buffer_words[b] = 1;
            end
          end
        end else if (filling >= 0) begin
          int last;
          last = (buffer_offset[filling] + 16367) >> 4;
          buffer_data[filling][buffer_words[filling]] = word;
          buffer_words[filling]++;
          if (buffer_words[filling] == last + 1) begin
            buffer_state[filling] = READY;
            ready_queue.push_back(filling);
            filling = -1;
          end
        end
      end

      // epoch placement
      if (seen) begin
        epoch_waiting = 0;
        count_valid = 0;
        if (filling >= 0) begin
          buffer_state[filling] = FREE;
          filling = -1;
        end
      end else begin
        if (received && epoch_waiting) begin
          epoch_offset_next = 4'(waiting_offset);
          epoch_fraction_next = 3'(waiting_fraction);
          epoch_waiting = 0;
        end
        if (epoch_now) begin
          position = longint'(count) * 632 + 948 > 65535 ? 32'd65535 : 32'(count * 632 + 948);
          epoch_waiting = 1;
          waiting_offset = int'(position[15:12]);
          waiting_fraction = int'(position[11:9]);
        end
        if (received)
          count_valid = 1;
      end
      since_word = count + 1 > 255 ? 255 : count + 1;

      // map stream
      if (!stream_busy) begin
        if (stream_order_bank.size() > 0) begin
          int bank;
          bit fine;
          bank = stream_order_bank[0];
          fine = stream_order_fine[0];
          if (fine ? fine_complete[bank] : coarse_complete[bank]) begin
            void'(stream_order_bank.pop_front());
            void'(stream_order_fine.pop_front());
            stream_bank = bank;
            stream_fine = fine;
            stream_busy = 1;
            stream_countdown = 2;
            stream_index = 0;
          end
        end
      end else if (!stream_valid) begin
        if (stream_countdown == 1) begin
          stream_valid = 1;
          stream_data = map_word(stream_bank, stream_fine, 0);
          stream_last = 0;
        end
        stream_countdown--;
      end else if (map_ready) begin
        if (stream_index == MAP_WORDS - 1) begin
          stream_valid = 0;
          stream_busy = 0;
          map_sent_event = 1;
          if (stream_fine)
            free_bank = stream_bank;
        end else begin
          stream_index++;
          stream_data = map_word(stream_bank, stream_fine, stream_index);
          stream_last = stream_index == MAP_WORDS - 1;
        end
      end

      // changes seen from the next cycle
      if (drop_buffer >= 0)
        buffer_state[drop_buffer] = FREE;
      if (free_buffer >= 0)
        buffer_state[free_buffer] = FREE;
      if (free_bank >= 0)
        bank_busy[free_bank] = 0;
      if (coarse_done_bank >= 0)
        coarse_complete[coarse_done_bank] = 1;
      if (fine_done_bank >= 0)
        fine_complete[fine_done_bank] = 1;
      if (coarse_table_done)
        coarse_table_valid = 1;
      if (fine_table_done)
        fine_table_valid = 1;
      if (peak_scheduled && now == peak_cycle) begin
        peak_scheduled = 0;
        peak_event = 1;
      end
      if (window_scheduled && now == window_cycle) begin
        window_scheduled = 0;
        window_event = 1;
      end
    end

    // AHB read data
    if (read_pending && !read_second) begin
      rdata = read_value;
      if (read_index == 10'h00C)
        rdata[2] = rdata[2] | fine_starting;
    end

    // AHB write data phase
    settings_write = 0;
    clear = 0;
    irq_clear = '0;
    if (write_pending && write_word) begin
      case (write_index)
        10'h001: begin
          enable = ahb_hwdata[0];
          clear = ahb_hwdata[8];
        end
        10'h002: begin
          prn_reg = ahb_hwdata[4:0];
          settings_write = 1;
        end
        10'h003: begin
          delay_reg = ahb_hwdata;
          settings_write = 1;
        end
        10'h004: begin
          doppler_reg = ahb_hwdata;
          settings_write = 1;
        end
        10'h005: begin
          if_reg = ahb_hwdata;
          settings_write = 1;
        end
        10'h006: begin
          code_rate_reg = ahb_hwdata[15:0];
          settings_write = 1;
        end
        10'h007: begin
          scale_reg = ahb_hwdata[7:0];
          settings_write = 1;
        end
        10'h008: begin
          integration_reg = ahb_hwdata[4:0];
          settings_write = 1;
        end
        10'h00A: irq_enable = ahb_hwdata[4:0];
        10'h00B: irq_clear = ahb_hwdata[4:0];
        default: ;
      endcase
    end

    // counters, figures and registers fed by the datapath
    if (clear) begin
      periods_accepted = '0;
      maps_sent = '0;
      overruns = '0;
      busy_banks = '0;
      early_epochs = '0;
      sample_resets = '0;
      epoch_words = '0;
      pass_figure = '0;
      block_figure = '0;
      handoff_figure = '0;
    end else begin
      periods_accepted = saturating_add16(periods_accepted, accept_event);
      maps_sent = saturating_add16(maps_sent, map_sent_event);
      overruns = saturating_add8(overruns, overrun_event);
      busy_banks = saturating_add8(busy_banks, busy_event);
      early_epochs = saturating_add8(early_epochs, early_event);
      sample_resets = saturating_add8(sample_resets, reset_event);
      epoch_words = saturating_add16(epoch_words, epoch_word_event);
      if (pass_record > longint'(pass_figure))
        pass_figure = 32'(pass_record);
      if (block_record > longint'(block_figure))
        block_figure = 32'(block_record);
      if (handoff_record > longint'(handoff_figure))
        handoff_figure = 32'(handoff_record);
    end
    if (epoch_word_event) begin
      epoch_offset = epoch_offset_next;
      epoch_fraction = epoch_fraction_next;
    end
    if (accept_event)
      period_counter = period_counter + 16'd1;
    if (peak_event) begin
      peak_delay = 5'(peak_next_delay);
      peak_doppler = 3'(peak_next_doppler);
      peak_upper = peak_next_upper;
      peak_sum = 32'(peak_next_sum >> 1);
      peak_blocks = saturating_add16(peak_blocks, 1'b1);
    end
    if (window_event)
      window_reg = window_next;
    irq_status = (irq_status & ~irq_clear)
                 | {reset_event, saturated_event, overrun_event || busy_event || early_event,
                    period_done_event, map_sent_event};
    if (settings_write)
      pending = 1;
    else if (accept_event)
      pending = 0;

    // AHB address phase
    if (read_pending && !read_second) begin
      read_second = 1;
      readyout = 1;
    end else begin
      read_pending = 0;
      read_second = 0;
    end
    write_pending = 0;
    if (ahb_hsel && ahb_hready && ahb_htrans[1]) begin
      if (ahb_hwrite) begin
        write_pending = 1;
        write_index = ahb_haddr[11:2];
        write_word = ahb_hsize == 3'd2;
      end else begin
        read_pending = 1;
        read_second = 0;
        read_index = ahb_haddr[11:2];
        readyout = 0;
      end
    end

    epoch_pin = core_in_reset ? 1'b0 : nav_epoch;
    reset_pipe = {reset_pipe[1:0], 1'b1};
  endtask

  always @(posedge clk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      reset_core();
    end else begin
      core_cycle();
    end
    if (clk && ahb_hresetn)
      now++;
    ahb_hreadyout <= readyout;
    ahb_hresp <= 1'b0;
    ahb_hrdata <= rdata;
    irq <= irq_out;
    map_valid <= stream_valid;
    map_data <= stream_data;
    map_last <= stream_last;
  end

  initial begin
    now = 0;
    blocks_mapped_coarse = 0;
    blocks_mapped_fine = 0;
    reset_core();
  end

endmodule
