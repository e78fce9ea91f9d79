`timescale 1ns/1ps

// Self-checking testbench: the design and the reference model run side by
// side on the same stimulus, every output is compared in every cycle, and the
// maps are checked against the reflections that the front end generates.
module ddmc_tb;

  import ddmc_tb_pkg::*;

  localparam int SCAN_CHAINS = ddmc_pkg::SCAN_CHAINS;
  localparam real IF_HERTZ = 4.092e6;
  localparam real STRONG_AMPLITUDE = 1.2;
  localparam int  STRONG_FINE_SHIFT = 9;

  // ---------------------------------------------------------------------
  // run options

  string  test_name;
  int     seed;
  bit     bad_input;
  real    period_ns;
  longint clock_period_ps;
  longint clock_start_ps;
  longint sample_period_ps = 61094;
  longint sample_start_ps;

  // ---------------------------------------------------------------------
  // ports

  logic        clk = 1'b0;
  logic        smp_clk = 1'b0;
  logic        ahb_hresetn = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        smp_rst_n = 1'b0;
  logic [1:0]  smp_data;
  logic        nav_epoch;
  logic        map_ready = 1'b1;
  logic        scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;

  logic        dut_hreadyout;
  logic        dut_hresp;
  logic [31:0] dut_hrdata;
  logic        dut_irq;
  logic        dut_map_valid;
  logic [31:0] dut_map_data;
  logic        dut_map_last;
  logic [SCAN_CHAINS-1:0] dut_scan_out;

  logic        ref_hreadyout;
  logic        ref_hresp;
  logic [31:0] ref_hrdata;
  logic        ref_irq;
  logic        ref_map_valid;
  logic [31:0] ref_map_data;
  logic        ref_map_last;

  ddmc dut (
    .clk           (clk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (dut_hreadyout),
    .ahb_hresp     (dut_hresp),
    .ahb_hrdata    (dut_hrdata),
    .irq           (dut_irq),
    .smp_clk       (smp_clk),
    .smp_rst_n     (smp_rst_n),
    .smp_data      (smp_data),
    .nav_epoch     (nav_epoch),
    .map_valid     (dut_map_valid),
    .map_ready     (map_ready),
    .map_data      (dut_map_data),
    .map_last      (dut_map_last),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (dut_scan_out)
  );

  ddmc_model model (
    .clk           (clk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ref_hreadyout),
    .ahb_hresp     (ref_hresp),
    .ahb_hrdata    (ref_hrdata),
    .irq           (ref_irq),
    .smp_clk       (smp_clk),
    .smp_rst_n     (smp_rst_n),
    .smp_data      (smp_data),
    .nav_epoch     (nav_epoch),
    .map_valid     (ref_map_valid),
    .map_ready     (map_ready),
    .map_data      (ref_map_data),
    .map_last      (ref_map_last)
  );

  ddmc_frontend frontend (
    .smp_clk   (smp_clk),
    .smp_data  (smp_data),
    .nav_epoch (nav_epoch)
  );

  // ---------------------------------------------------------------------
  // results

  longint checks = 0;
  int     errors = 0;
  longint cycle = 0;
  bit     comparing = 0;

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 40)
        $display("BENCH ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  task automatic finish_run();
    if (errors == 0 && checks > 0) begin
      $display("%0d checks, no errors", checks);
      $display("BENCH PASS");
    end else begin
      $display("%0d checks, %0d errors", checks, errors);
      $display("BENCH FAIL");
      $error("bench failed");
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------
  // clocks

  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  // clk rises on odd and smp_clk on even picoseconds, so their edges never
  // meet; asynchronous events are moved off every edge
  function automatic longint clear_of_edges(longint at_ps);
    longint t;
    t = at_ps;
    for (int i = 0; i < 4; i++) begin
      if (t >= clock_start_ps && (t - clock_start_ps) % (clock_period_ps / 2) == 0)
        t += 2;
      if (t >= sample_start_ps && (t - sample_start_ps) % (sample_period_ps / 2) == 0)
        t += 2;
    end
    return t;
  endfunction

  task automatic wait_until_ps(longint at_ps);
    longint delta;
    delta = at_ps - now_ps();
    if (delta > 0)
      #(real'(delta) / 1000.0);
  endtask

  initial begin
    #0.001;
    wait_until_ps(clock_start_ps);
    forever begin
      clk = 1'b1;
      #(real'(clock_period_ps / 2) / 1000.0);
      clk = 1'b0;
      #(real'(clock_period_ps / 2) / 1000.0);
    end
  end

  initial begin
    #0.001;
    wait_until_ps(sample_start_ps);
    forever begin
      smp_clk = 1'b1;
      #(real'(sample_period_ps / 2) / 1000.0);
      smp_clk = 1'b0;
      #(real'(sample_period_ps / 2) / 1000.0);
    end
  end

  // ---------------------------------------------------------------------
  // AHB-Lite master with other slaves on the bus

  typedef enum int {BUS_READ, BUS_WRITE, BUS_OTHER, BUS_IDLE} bus_kind_t;

  typedef struct {
    bus_kind_t kind;
    bit [11:0] address;
    bit [31:0] data;
    bit [2:0]  size;
    bit        select;
    bit [1:0]  trans;
    int        waits;
    longint    not_before;
    int        tag;
  } bus_command_t;

  bus_command_t bus_queue [$];
  bus_command_t address_phase;
  bus_command_t data_phase;
  bit           address_valid = 0;
  bit           data_valid = 0;
  int           other_waits = 0;
  int           next_tag = 1;
  bit [31:0]    bus_result [int];
  bit           bus_aborted [int];
  bit           release_now = 0;

  // the bus ready follows the slave that owns the data phase
  assign ahb_hready = !data_valid ? 1'b1
                    : data_phase.kind == BUS_OTHER ? other_waits == 0
                    : ref_hreadyout;

  function automatic bit bus_ready();
    return !data_valid ? 1'b1 : data_phase.kind == BUS_OTHER ? other_waits == 0 : ref_hreadyout;
  endfunction

  function automatic int bus_push(bus_kind_t kind, bit [11:0] address, bit [31:0] data,
                                  bit [2:0] size = 3'd2, longint not_before = 0);
    bus_command_t command;
    command.kind = kind;
    command.address = address;
    command.data = data;
    command.size = size;
    command.select = kind != BUS_OTHER;
    command.trans = 2'b10 | 2'($urandom_range(0, 1));
    command.waits = kind == BUS_OTHER ? $urandom_range(0, 3) : 0;
    command.not_before = not_before;
    command.tag = next_tag++;
    if (kind == BUS_IDLE) begin
      command.select = 1'($urandom_range(0, 1));
      command.trans = 2'($urandom_range(0, 1));
    end
    bus_queue.push_back(command);
    return command.tag;
  endfunction

  function automatic void bus_step(bit ready);
    if (!ahb_hresetn && !release_now) begin
      if (address_valid)
        bus_aborted[address_phase.tag] = 1;
      if (data_valid && !bus_result.exists(data_phase.tag))
        bus_aborted[data_phase.tag] = 1;
      address_valid = 0;
      data_valid = 0;
      other_waits = 0;
    end else if (ready) begin
      data_valid = address_valid && address_phase.kind != BUS_IDLE;
      data_phase = address_phase;
      if (data_valid && data_phase.kind == BUS_OTHER)
        other_waits = data_phase.waits;
      address_valid = 0;
    end else if (data_valid && data_phase.kind == BUS_OTHER && other_waits > 0) begin
      other_waits--;
    end
    if (!address_valid && (ahb_hresetn || release_now) && bus_queue.size() > 0
        && bus_queue[0].not_before <= cycle) begin
      address_phase = bus_queue.pop_front();
      address_valid = 1;
    end

    if (address_valid) begin
      ahb_hsel = address_phase.select;
      ahb_haddr = address_phase.address;
      ahb_htrans = address_phase.trans;
      ahb_hwrite = address_phase.kind == BUS_WRITE;
      ahb_hsize = address_phase.size;
    end else begin
      ahb_hsel = 1'($urandom_range(0, 1));
      ahb_haddr = 12'($urandom);
      ahb_htrans = 2'b00;
      ahb_hwrite = 1'($urandom_range(0, 1));
      ahb_hsize = 3'($urandom_range(0, 2));
    end
    ahb_hwdata = data_valid && data_phase.kind == BUS_WRITE ? data_phase.data : $urandom;
  endfunction

  task automatic bus_wait(int tag, output bit [31:0] data);
    while (!bus_result.exists(tag) && !bus_aborted.exists(tag))
      @(posedge clk);
    data = bus_result.exists(tag) ? bus_result[tag] : 32'hDEAD_DEAD;
  endtask

  task automatic bus_write(bit [11:0] address, bit [31:0] data, bit [2:0] size = 3'd2);
    int        tag;
    bit [31:0] ignored;
    tag = bus_push(BUS_WRITE, address, data, size);
    bus_wait(tag, ignored);
  endtask

  task automatic bus_read(bit [11:0] address, output bit [31:0] data);
    int tag;
    tag = bus_push(BUS_READ, address, 0, 3'($urandom_range(0, 2)));
    bus_wait(tag, data);
  endtask

  task automatic read_expect(bit [11:0] address, bit [31:0] expected, bit [31:0] mask, string what);
    bit [31:0] value;
    bus_read(address, value);
    check((value & mask) == (expected & mask),
          $sformatf("%s reads %h, expected %h under mask %h", what, value, expected, mask));
  endtask

  // background traffic: register reads, ignored writes, other slaves
  bit poll_enable = 0;
  int poll_gap = 300;

  function automatic void poll_step();
    int choice;
    if (!poll_enable || !ahb_hresetn || bus_queue.size() > 0 || $urandom_range(0, poll_gap) != 0)
      return;
    choice = $urandom_range(0, 11);
    case (choice)
      0, 1, 2, 3, 4: void'(bus_push(BUS_READ, 12'(4 * $urandom_range(0, 23)) | 12'($urandom_range(0, 3)),
                                    0, 3'($urandom_range(0, 2))));
      5: void'(bus_push(BUS_READ, 12'($urandom), 0));
      6: void'(bus_push(BUS_WRITE, 12'(4 * $urandom_range(2, 8)), $urandom, 3'($urandom_range(0, 1))));
      7: void'(bus_push(BUS_WRITE, 12'(4 * $urandom_range(12, 21)), $urandom));
      8: void'(bus_push(BUS_WRITE, REG_MARGIN, $urandom));
      9: void'(bus_push(BUS_WRITE, 12'h800 | 12'($urandom), $urandom));
      10: void'(bus_push(BUS_OTHER, 12'($urandom), $urandom));
      default: void'(bus_push(BUS_IDLE, 12'($urandom), $urandom));
    endcase
  endfunction

  // Reads aimed at the cycles in which registers change, predicted from the
  // reference model's schedule. A change that is visible from cycle X gets
  // two reads that sample X-2 and X, or X-1 and X+1, so that a change one
  // cycle early or late is seen over a few events.
  function automatic void aim(bit [11:0] address, longint change);
    longint first;
    first = change - 3 < cycle ? cycle : change - 3;
    first += longint'($urandom_range(0, 1));
    void'(bus_push(BUS_READ, address, 0, 3'd2, first));
    void'(bus_push(BUS_READ, address, 0, 3'd2, first + 2));
  endfunction

  function automatic bit [11:0] pick(bit [11:0] addresses [$]);
    return addresses[$urandom_range(0, addresses.size() - 1)];
  endfunction

  function automatic void watch_step();
    longint now;
    longint last_write;
    longint offset;
    if (!poll_enable || !ahb_hresetn || bus_queue.size() > 0 || address_valid || data_valid)
      return;
    // the model counts only cycles out of reset
    now = cycle;
    offset = cycle - model.now;
    last_write = model.coarse_block.last_write + offset;
    if (model.coarse_holding && now == last_write - 6) begin
      aim(pick('{REG_STATUS, REG_BLOCK_CYCLES, REG_IRQ_STATUS, REG_PASS_CYCLES}), last_write + 1);
      aim(pick('{REG_PEAK, REG_PEAK_SUM, REG_WINDOW, REG_STATUS}), last_write + 5);
      aim(REG_HANDOFF_CYCLES, last_write + 8);
    end
    else if (model.coarse_holding && now == (model.coarse_block.start + offset) - 4)
      aim(REG_STATUS, (model.coarse_block.start + offset));
    else if (model.fine_holding && now == (model.fine_block.start + offset) + 4 * (16384 + 4 * L) - 2)
      if ($urandom_range(0, 1))
        aim(pick('{REG_STATUS, REG_BLOCK_CYCLES, REG_IRQ_STATUS}), (model.fine_block.start + offset) + 4 * (16384 + 4 * L) + 5);
      else
        aim(REG_STATUS, (model.fine_block.start + offset) + 4 * (16384 + 4 * L) + 6);
    else if (model.toggle_sync_2 != model.toggle_delayed && model.filling >= 0
             && model.buffer_words[model.filling] == (model.buffer_offset[model.filling] + 16367) >> 4)
      aim(pick('{REG_STATUS, REG_PERIODS, REG_DROPS}), now + 3);
    else if (model.toggle_sync_2 != model.toggle_delayed && model.epoch_waiting)
      aim(pick('{REG_EPOCH, REG_STATUS, REG_DROPS}), now + 2);
    else if (model.smp_sync_out == model.reset_sync_1)
      aim(pick('{REG_STATUS, REG_STATUS, REG_DROPS, REG_IRQ_STATUS}), now + 2);
    else if (now == (model.coarse_refill_last + offset) - 4)
      aim(REG_STATUS, (model.coarse_refill_last + offset) + 1);
    else if (now == (model.fine_refill_last + offset) - 4)
      aim(REG_STATUS, (model.fine_refill_last + offset) + 1);
    else if (model.stream_valid && model.stream_index == MAP_WORDS - 3)
      aim(pick('{REG_PERIODS, REG_STATUS, REG_IRQ_STATUS}), now + 3);
  endfunction

  // ---------------------------------------------------------------------
  // formatter

  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_HELD} ready_mode_t;

  ready_mode_t ready_mode = READY_ALWAYS;
  map_record_t maps [$];
  map_record_t receiving;
  int          words_received = 0;
  bit [31:0]   held_data;
  bit          held_valid = 0;

  task automatic wait_maps(int count);
    while (maps.size() < count)
      @(posedge clk);
  endtask

  always @(posedge clk)
    cycle <= cycle + 1;

  // ---------------------------------------------------------------------
  // Everything clocked by the bench happens at the falling edge of clk: the
  // outputs are compared, then the inputs for the coming rising edge are
  // driven, then the transfers that this edge completes are taken.
  bit ready_before = 1;

  always @(negedge clk) begin
    bit ready;

    if (comparing) begin
      checks++;
      if (dut_hreadyout !== ref_hreadyout || dut_hresp !== ref_hresp
          || dut_hrdata !== ref_hrdata || dut_irq !== ref_irq
          || dut_map_valid !== ref_map_valid || dut_map_data !== ref_map_data
          || dut_map_last !== ref_map_last) begin
        errors++;
        if (errors <= 40)
          $display("BENCH ERROR cycle %0d: outputs differ, design hreadyout %b hresp %b hrdata %h irq %b map_valid %b map_data %h map_last %b, model %b %b %h %b %b %h %b",
                   cycle, dut_hreadyout, dut_hresp, dut_hrdata, dut_irq, dut_map_valid,
                   dut_map_data, dut_map_last, ref_hreadyout, ref_hresp, ref_hrdata, ref_irq,
                   ref_map_valid, ref_map_data, ref_map_last);
      end
    end

    // inputs
    watch_step();
    poll_step();
    bus_step(ready_before);
    frontend.epoch_step();
    case (ready_mode)
      READY_ALWAYS: map_ready = 1'b1;
      READY_RANDOM: map_ready = $urandom_range(0, 3) != 0;
      default:      map_ready = 1'b0;
    endcase
    scan_in = SCAN_CHAINS'({$urandom, $urandom});
    ready = bus_ready();
    ready_before = ready;

    // bus data phases
    if (data_valid && ready && ahb_hresetn)
      bus_result[data_phase.tag] = data_phase.kind == BUS_READ ? dut_hrdata : data_phase.data;

    // map words: framing, and held while not accepted
    if (!ahb_hresetn) begin
      words_received = 0;
      held_valid = 0;
    end else begin
      if (held_valid && dut_map_valid === 1'b1)
        check(dut_map_data === held_data && dut_map_last === (words_received == MAP_WORDS - 1),
              "map word changed without being accepted");
      held_valid = dut_map_valid === 1'b1 && !map_ready;
      held_data = dut_map_data;
      if (dut_map_valid === 1'b1 && map_ready) begin
        if (words_received < 4)
          receiving.header[words_received] = dut_map_data;
        else
          receiving.power[(words_received - 4) / BINS][(words_received - 4) % BINS] = dut_map_data;
        check(dut_map_last === (words_received == MAP_WORDS - 1),
              $sformatf("map_last %b at word %0d", dut_map_last, words_received));
        words_received++;
        if (words_received == MAP_WORDS) begin
          receiving.fine = receiving.header[0][24];
          receiving.period = receiving.header[0][15:0];
          receiving.end_cycle = cycle;
          check(receiving.header[0][31:28] == 4'hD && receiving.header[0][23:16] == BINS
                && receiving.header[0][27:25] == 0,
                $sformatf("map header word 0 is %h", receiving.header[0]));
          check(maps.size() == 0 || receiving.fine != maps[$].fine,
                "coarse and fine maps do not alternate");
          if (receiving.fine && maps.size() > 0)
            check(receiving.period == maps[$].period, "fine map of another period than its coarse map");
          maps.push_back(receiving);
          check_map(receiving);
          words_received = 0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // expected maps, by period

  typedef struct {
    real       tau;
    int        doppler;
    bit [31:0] delay_reg;
    bit [31:0] doppler_reg;
    int        blocks;
    bit        peak;
    bit        zero_row;
    bit        saturated;
    bit        clip_near;
    bit        margin;
  } expectation_t;

  expectation_t expected [int];
  int           maps_checked = 0;
  int           fine_peaks_checked = 0;

  function automatic void expect_period(int period, real tau, int doppler, bit [31:0] delay_reg,
                                        bit [31:0] doppler_reg, int blocks, bit peak = 1);
    expectation_t e;
    e.tau = tau;
    e.doppler = doppler;
    e.delay_reg = delay_reg;
    e.doppler_reg = doppler_reg;
    e.blocks = blocks;
    e.peak = peak;
    e.zero_row = 0;
    e.saturated = 0;
    e.clip_near = 0;
    e.margin = 0;
    expected[period] = e;
  endfunction

  function automatic void check_map(map_record_t map);
    expectation_t e;
    pair_t        pair;
    real          position;
    longint       centre;
    int           d;
    int           m;
    bit           upper;
    int           delay;
    int           doppler;
    bit [31:0]    value;
    int           clipped;
    if (!expected.exists(map.period))
      return;
    e = expected[map.period];
    maps_checked++;
    d = int'(map.header[3][12:8]);
    m = int'(map.header[3][18:16]);
    upper = map.header[3][20];
    check(map.header[3][28:24] == e.blocks,
          $sformatf("period %0d header N is %0d, expected %0d", map.period, map.header[3][28:24], e.blocks));
    clipped = 0;
    for (int mm = 0; mm < 8; mm++)
      for (int j = 0; j < BINS; j++)
        clipped += int'(map.power[mm][j] == 32'hFFFF_FFFF);
    if (e.saturated && !map.fine)
      check(map.header[3][0] && clipped > 0,
            $sformatf("period %0d coarse map flag %b with %0d clipped bins", map.period,
                      map.header[3][0], clipped));
    if (clipped > 0)
      check(map.header[3][0], $sformatf("period %0d map has clipped bins but no flag", map.period));

    // clipped bins only at the reflection, and a fine map below full scale
    if (e.clip_near && !map.fine) begin
      position = chip_difference(e.tau, real'(e.delay_reg) / CHIP_Q22) + L;
      for (int mm = 0; mm < 8; mm++)
        for (int j = 0; j < BINS; j++)
          if (map.power[mm][j] == 32'hFFFF_FFFF)
            check(mm >= e.doppler - 1 && mm <= e.doppler + 1 && j > position - 1.5 && j < position + 1.5,
                  $sformatf("period %0d coarse bin %0d/%0d clipped, reflection at bin %.3f Doppler %0d",
                            map.period, mm, j, position, e.doppler));
    end
    if (e.clip_near && map.fine)
      check(!map.header[3][0] && clipped == 0,
            $sformatf("period %0d fine map flag %b with %0d clipped bins", map.period,
                      map.header[3][0], clipped));

    if (!map.fine) begin
      check(map.header[1] == e.delay_reg,
            $sformatf("period %0d coarse header delay %h, expected %h", map.period, map.header[1], e.delay_reg));
      check(map.header[2] == e.doppler_reg,
            $sformatf("period %0d coarse header Doppler %h, expected %h", map.period, map.header[2], e.doppler_reg));
      pair = strongest_pair(map);
      if (e.blocks <= 1)
        check(pair.delay == d && pair.doppler == m && pair.upper == upper,
              $sformatf("period %0d header pair %0d/%0d/%b, map gives %0d/%0d/%b",
                        map.period, d, m, upper, pair.delay, pair.doppler, pair.upper));
      if (e.peak) begin
        position = chip_difference(e.tau, real'(e.delay_reg) / CHIP_Q22) + L;
        check(pair.doppler == e.doppler && position > pair.delay - 0.15 && position < pair.delay + 1.15,
              $sformatf("period %0d coarse peak at pair %0d Doppler %0d, reflection at bin %.3f Doppler %0d",
                        map.period, pair.delay, pair.doppler, position, e.doppler));
      end
      if (e.zero_row)
        for (int j = 0; j < BINS; j++)
          check(map.power[4][j] == 0, $sformatf("period %0d coarse bin 4/%0d is %0d, not zero",
                                                map.period, j, map.power[4][j]));
    end else begin
      centre = longint'(e.delay_reg) + longint'(d - L) * 4194304 + (upper ? 3670016 : 1048576);
      centre = centre % 64'd4290772992;
      if (centre < 0)
        centre += 64'd4290772992;
      check(map.header[1] == 32'(centre),
            $sformatf("period %0d window centre %h, expected %h from pair %0d upper %b",
                      map.period, map.header[1], 32'(centre), d, upper));
      check(map.header[2] == e.doppler_reg + 32'((m - 4) * 131210),
            $sformatf("period %0d fine header Doppler %h", map.period, map.header[2]));
      if (e.peak) begin
        largest_bin(map, delay, doppler, value);
        position = L + chip_difference(e.tau, real'(map.header[1]) / CHIP_Q22) / 0.05;
        check(delay > position - 1.6 && delay < position + 1.6 && doppler >= 3 && doppler <= 5,
              $sformatf("period %0d fine peak at %0d/%0d, reflection at fine bin %.2f",
                        map.period, delay, doppler, position));
        if (e.margin) begin
          $display("period %0d fine maximum at delay bin %0d, reflection at fine bin %.2f",
                   map.period, delay, position);
          check(delay >= 3 && delay <= BINS - 4,
                $sformatf("period %0d fine peak at delay bin %0d, within three bins of an edge",
                          map.period, delay));
        end
        fine_peaks_checked++;
      end
    end
  endfunction

  // ---------------------------------------------------------------------
  // resets

  // Core reset at its minimum length: asserted anywhere in a cycle, released
  // one nanosecond after the first edge that ends two whole periods.
  task automatic core_reset(longint at_ps);
    longint asserted_ps;
    wait_until_ps(clear_of_edges(at_ps));
    ahb_hresetn = 1'b0;
    asserted_ps = now_ps();
    do
      @(posedge clk);
    while (now_ps() + 1000 < asserted_ps + 2 * clock_period_ps);
    release_now = 1;
    #1ns;
    ahb_hresetn = 1'b1;
    release_now = 0;
  endtask

  task automatic sample_reset(longint at_ps, bit aim_reads = 1);
    wait_until_ps(clear_of_edges(at_ps));
    smp_rst_n = 1'b0;
    if (aim_reads && !address_valid && !data_valid && bus_queue.size() == 0)
      if ($urandom_range(0, 1))
        aim(REG_STATUS, cycle + 2);
      else
        aim(pick('{REG_DROPS, REG_IRQ_STATUS}), cycle + 3);
    wait_until_ps(clear_of_edges(now_ps() + 2 * sample_period_ps));
    smp_rst_n = 1'b1;
  endtask

  // Writes with address phases in the first three cycles after a reset
  // ends, then reads of the same registers.
  task automatic accesses_after_reset(longint first_cycle);
    bit [31:0] values [3];
    int        tags [3];
    bit [31:0] value;
    values[0] = 32'($urandom_range(0, 31));
    values[1] = $urandom;
    values[2] = $urandom;
    void'(bus_push(BUS_WRITE, REG_IRQ_ENABLE, values[0], 3'd2, first_cycle));
    void'(bus_push(BUS_WRITE, REG_DELAY, values[1], 3'd2, first_cycle + 1));
    void'(bus_push(BUS_WRITE, REG_DOPPLER, values[2], 3'd2, first_cycle + 2));
    tags[0] = bus_push(BUS_READ, REG_IRQ_ENABLE, 0);
    tags[1] = bus_push(BUS_READ, REG_DELAY, 0);
    tags[2] = bus_push(BUS_READ, REG_DOPPLER, 0);
    for (int i = 0; i < 3; i++) begin
      bus_wait(tags[i], value);
      check(value == values[i], $sformatf("write %0d cycles after reset read back %h, expected %h",
                                          i + 1, value, values[i]));
    end
  endtask

  task automatic quiet_bus();
    poll_enable = 0;
    while (bus_queue.size() > 0 || address_valid || data_valid)
      @(posedge clk);
  endtask

  task automatic core_reset_with_accesses(longint at_ps);
    quiet_bus();
    fork
      core_reset(at_ps);
      begin
        wait (release_now);
        accesses_after_reset(cycle + 1);
      end
    join
  endtask

  task automatic sample_reset_with_accesses(longint at_ps);
    quiet_bus();
    sample_reset(at_ps);
    @(posedge clk);
    accesses_after_reset(cycle + 1);
  endtask

  // both resets from the same instant, each at its own minimum length
  task automatic both_resets_with_accesses(longint at_ps);
    quiet_bus();
    fork
      sample_reset(at_ps, 0);
      core_reset(at_ps);
      begin
        wait (release_now);
        accesses_after_reset(cycle + 1);
      end
    join
  endtask

  // A time inside the given cycle after the word toggle next changes to the
  // given value; cycle 0 is the rest of the cycle in which it changes.
  task automatic handoff_time(bit toggle_value, int cycles_after, output longint at_ps);
    longint edge_ps;
    longint next_ps;
    longint half;
    half = clock_period_ps / 2;
    wait (model.toggle != toggle_value);
    wait (model.toggle == toggle_value);
    edge_ps = now_ps();
    next_ps = clock_start_ps + ((edge_ps - clock_start_ps) / clock_period_ps + 1) * clock_period_ps;
    if (cycles_after == 0)
      at_ps = edge_ps + 2 * longint'($urandom_range(1, 32'((next_ps - edge_ps) / 2 - 1)));
    else
      at_ps = next_ps + (cycles_after - 1) * clock_period_ps + 2 * longint'($urandom_range(1, 32'(half - 1)));
  endtask

  // ---------------------------------------------------------------------
  // common steps

  // The sample reset is low from time 0 without an edge, so a four-state
  // simulator clears the sample domain only at smp_clk edges inside it. It
  // is held for two whole smp_clk cycles, its minimum length, from the
  // clock's first edge.
  task automatic bring_up();
    repeat (3) @(posedge clk);
    comparing = 1;
    wait_until_ps(clear_of_edges(sample_start_ps + 2 * sample_period_ps
                                 + 2 * longint'($urandom_range(100, 40000))));
    smp_rst_n = 1'b1;
    repeat ($urandom_range(2, 30)) @(posedge clk);
    release_now = 1;
    #1ns;
    ahb_hresetn = 1'b1;
    release_now = 0;
    read_expect(REG_ID, {16'hDD3C, 8'h0A, 8'(L)}, '1, "ID");
    read_expect(REG_INTEGRATION, 32'd1, '1, "INTEGRATION after reset");
  endtask

  task automatic write_settings(int prn, real delay_chips, real doppler_hertz, real if_hertz,
                                int coarse_shift, int fine_shift, int blocks,
                                bit [15:0] code_rate = 16'h0000);
    bus_write(REG_PRN, 32'(prn - 1));
    bus_write(REG_DELAY, phase_of_chips(delay_chips));
    bus_write(REG_DOPPLER, increment_of(doppler_hertz));
    bus_write(REG_IF, increment_of(if_hertz));
    // upper half outside the field
    bus_write(REG_CODE_RATE, {16'hA5C3, code_rate});
    bus_write(REG_SCALE, 32'((fine_shift << 4) | coarse_shift));
    bus_write(REG_INTEGRATION, 32'(blocks));
  endtask

  task automatic enable(bit [4:0] interrupts);
    bus_write(REG_IRQ_ENABLE, 32'(interrupts));
    bus_write(REG_CTRL, 32'h1);
  endtask

  function automatic void plan_epochs(int count, real first_after_ns, real spacing [$] = {});
    real at;
    at = $realtime + first_after_ns;
    for (int i = 0; i < count; i++) begin
      frontend.plan_epoch(at);
      at += (i < spacing.size() ? spacing[i] : 16368.0) * frontend.sample_period_ns;
    end
  endfunction

  // Epochs 16,368 samples apart, the first in the second cycle after a
  // word is received. Its registered epoch sees a count of 2 (p = 2212), and
  // every later one, a whole number of words on, a count within a cycle of
  // that, so every block starts at offset 0 and ends with word 1022.
  task automatic plan_epochs_after_word(int count);
    do
      @(negedge clk);
    while (!(model.toggle_delayed != model.toggle_reference && !model.reset_sync_2));
    plan_epochs(count, real'(clock_period_ps) / 1000.0);
  endtask

  task automatic wait_epochs(int count);
    while (frontend.epochs_sent < count)
      @(posedge clk);
  endtask

  function automatic scene_t scene_one(int prn, real delay_chips, real hertz, real amplitude);
    scene_t scene;
    scene.source = SOURCE_SIGNAL;
    scene.count = 1;
    scene.prn[0] = prn;
    scene.delay[0] = delay_chips;
    scene.hertz[0] = hertz;
    scene.amplitude[0] = amplitude;
    return scene;
  endfunction

  function automatic scene_t scene_add(scene_t scene, int prn, real delay_chips,
                                                real hertz, real amplitude);
    scene.prn[scene.count] = prn;
    scene.delay[scene.count] = delay_chips;
    scene.hertz[scene.count] = hertz;
    scene.amplitude[scene.count] = amplitude;
    scene.count++;
    return scene;
  endfunction

  function automatic real doppler_bin_hertz(real doppler_hertz, int bin);
    return IF_HERTZ + doppler_hertz + 500.0 * (bin - 4);
  endfunction

  task automatic print_figure(string name, bit [11:0] address, int expected_value);
    bit [31:0] value;
    bus_read(address, value);
    $display("FIGURE %s %0d", name, value);
    check(value == expected_value, $sformatf("%s is %0d, expected %0d", name, value, expected_value));
  endtask

  // ---------------------------------------------------------------------
  // tests

  // Three periods of two blocks back to back, a reflection on a coarse bin,
  // epochs 16,367 to 16,369 samples apart, a formatter that is mostly ready.
  task automatic test_workload();
    real       delay_chips;
    real       tau;
    bit [31:0] value;
    delay_chips = 210.37;
    tau = delay_chips + 12.3 - L;
    frontend.use_scene(scene_one(7, tau, doppler_bin_hertz(1000.0, 5), 0.6));
    write_settings(7, delay_chips, 1000.0, IF_HERTZ, 1, 6, 2);
    enable(5'h1F);
    for (int p = 0; p < 3; p++)
      expect_period(p, tau, 5, phase_of_chips(delay_chips), increment_of(1000.0), 2);
    poll_enable = 1;
    ready_mode = READY_RANDOM;
    plan_epochs(7, 3000.0, '{16368.0, 16367.0, 16369.0, 16368.0, 16369.0, 16367.0});
    wait_maps(6);
    quiet_bus();

    print_figure("pass_cycles", REG_PASS_CYCLES, 16384 + 4 * L);
    print_figure("block_cycles", REG_BLOCK_CYCLES, 65539 + 16 * L);
    print_figure("handoff_cycles", REG_HANDOFF_CYCLES, 7);
    read_expect(REG_PERIODS, {16'd6, 16'd4}, '1, "PERIODS");
    read_expect(REG_DROPS, 0, '1, "DROPS");
    read_expect(REG_EPOCH, {16'd7, 16'd0}, 32'hFFFF_0000, "EPOCH count");
    read_expect(REG_IRQ_STATUS, 32'h03, 32'h1F, "IRQ_STATUS");
    check(dut_irq === 1'b1, "irq low with events pending");
    bus_write(REG_IRQ_STATUS, 32'h1F);
    repeat (3) @(posedge clk);
    check(dut_irq === 1'b0, "irq high after clearing");
    bus_write(REG_CTRL, 32'h101);
    read_expect(REG_PASS_CYCLES, 0, '1, "PASS_CYCLES after clear");
    read_expect(REG_PERIODS, 0, '1, "PERIODS after clear");
    read_expect(REG_STATUS, {16'd4, 16'd0}, 32'hFFFF_0000, "STATUS period after clear");
    check(maps_checked == 6 && fine_peaks_checked == 3, "maps not all checked");
  endtask

  // A reflection swept across the boundary of coarse bins L-1 and L, which
  // is also the boundary of the two delay passes, one block per point. Delay
  // and PRN are written at random cycles while the arrays work on the block
  // before; the last block also has a write in the cycle of its copy.
  task automatic test_window();
    real       points [5];
    int        prns [5];
    real       delays [5];
    real       taus [5];
    bit [31:0] value;
    real       hertz;
    points = '{L - 0.10, L - 0.05, L + 0.00, L + 0.05, L + 0.10};
    prns = '{3, 19, 3, 19, 3};
    hertz = doppler_bin_hertz(2500.0, 2);
    for (int k = 0; k < 5; k++) begin
      delays[k] = 40.0 + real'($urandom_range(0, 900000)) / 1000.0;
      taus[k] = delays[k] + points[k] - L;
      frontend.scene_plan.push_back(scene_one(prns[k], taus[k], hertz, 0.6));
      expect_period(k, taus[k], 2, phase_of_chips(delays[k]), increment_of(2500.0), 1);
      expected[k].margin = 1;
    end
    frontend.scene_plan.push_back(scene_one(prns[4], taus[4], hertz, 0.6));
    write_settings(prns[0], delays[0], 2500.0, IF_HERTZ, 1, 6, 1);
    enable(5'h1F);
    poll_enable = 1;
    plan_epochs(6, 3000.0);

    for (int k = 1; k < 5; k++) begin
      wait_epochs(k + 1);
      repeat ($urandom_range(500, 95000)) @(posedge clk);
      bus_write(REG_PRN, 32'(prns[k] - 1));
      bus_write(REG_DELAY, phase_of_chips(delays[k]));
    end

    // a write whose data phase is in the cycle of the last block's copy
    quiet_bus();
    begin
      int  last;
      bit  armed;
      armed = 0;
      while (!armed) begin
        @(negedge clk);
        if (model.filling >= 0) begin
          last = (model.buffer_offset[model.filling] + 16367) >> 4;
          armed = model.buffer_words[model.filling] == last
                  && model.toggle_sync_2 != model.toggle_delayed && !model.coarse_holding;
        end
      end
      void'(bus_push(BUS_WRITE, REG_DELAY, 32'h1234_5678, 3'd2, cycle + 1));
    end
    repeat (10) @(posedge clk);
    read_expect(REG_STATUS, 32'h10, 32'h10, "STATUS pending after a write in the copy cycle");
    read_expect(REG_STATUS, {16'd5, 16'd0}, 32'hFFFF_0000, "STATUS period");
    poll_enable = 1;
    wait_maps(10);
    check(maps_checked == 10 && fine_peaks_checked == 5, "maps not all checked");
  endtask

  // Two reflections in one map: the stronger one nearer the pass boundary in
  // one Doppler half and the weaker one later in delay in the other, then the
  // halves swapped, then both in one Doppler bin. An alternating input with no
  // carrier offset gives a zero row. One epoch comes while ENABLE is 0, and
  // ENABLE falls while the last block fills.
  task automatic test_tracker();
    real              delay_chips;
    scene_t  scene;
    bit [31:0]        value;
    delay_chips = 500.25;
    scene = scene_one(11, delay_chips - 0.5, doppler_bin_hertz(0.0, 4), 0.5);
    scene = scene_add(scene, 11, delay_chips + 1.5, doppler_bin_hertz(0.0, 3), 0.3);
    frontend.scene_plan.push_back(scene);
    frontend.scene_plan.push_back(scene);
    scene = scene_one(11, delay_chips - 0.5, doppler_bin_hertz(0.0, 3), 0.5);
    frontend.scene_plan.push_back(scene_add(scene, 11, delay_chips + 1.5, doppler_bin_hertz(0.0, 4), 0.3));
    scene = scene_one(11, delay_chips + 4.5 - L, doppler_bin_hertz(0.0, 6), 0.5);
    frontend.scene_plan.push_back(scene_add(scene, 11, delay_chips + 14.5 - L, doppler_bin_hertz(0.0, 6), 0.35));
    scene.source = SOURCE_ALTERNATE;
    frontend.scene_plan.push_back(scene);
    frontend.scene_plan.push_back(scene);

    expect_period(0, delay_chips - 0.5, 4, phase_of_chips(delay_chips), 0, 0);
    expect_period(1, delay_chips - 0.5, 3, phase_of_chips(delay_chips), 0, 0);
    expect_period(2, delay_chips + 4.5 - L, 6, phase_of_chips(delay_chips), 0, 0);
    expect_period(3, 0.0, 0, phase_of_chips(delay_chips), 0, 0, 0);
    expected[3].zero_row = 1;

    write_settings(11, delay_chips, 0.0, IF_HERTZ, 1, 6, 0);
    bus_write(REG_IRQ_ENABLE, 32'h1F);
    frontend.plan_epoch($realtime + 2000.0);
    wait_epochs(1);
    repeat (50) @(posedge clk);
    bus_write(REG_CTRL, 32'h1);
    poll_enable = 1;
    plan_epochs(5, 20000.0);

    // carrier offsets of zero for the alternating block, then ENABLE low
    // while it fills
    wait_epochs(5);
    repeat ($urandom_range(100, 40000)) @(posedge clk);
    bus_write(REG_IF, 0);
    repeat ($urandom_range(100, 40000)) @(posedge clk);
    bus_write(REG_CTRL, 0);
    wait_maps(8);
    quiet_bus();
    read_expect(REG_EPOCH, {16'd4, 16'd0}, 32'hFFFF_0000, "EPOCH count with one epoch ignored");
    read_expect(REG_PERIODS, {16'd8, 16'd4}, '1, "PERIODS");
    read_expect(REG_PEAK, {16'd4, 16'd0}, 32'hFFFF_0000, "PEAK block count");
    check(maps_checked == 8 && fine_peaks_checked == 3, "maps not all checked");
  endtask

  // CTRL.CLEAR between the coarse array's last map write of a block and the
  // fine array's first read of it. Both arrays record equal figures, so only
  // after such a clear do the figures show the fine array's own pass, block
  // and handoff cycles. The coarse array starts its next block after the
  // fine array's first pass and ends it after the fine block.
  task automatic clear_at_handoff();
    longint last_write;
    int     fine_blocks;
    quiet_bus();
    while (!(model.coarse_holding && model.now >= model.coarse_block.last_write - 20))
      @(negedge clk);
    check(!model.fine_holding && model.fine_queue.size() == 0, "fine array not idle at the handoff");
    last_write = model.coarse_block.last_write + (cycle - model.now);
    fine_blocks = model.blocks_mapped_fine;
    void'(bus_push(BUS_WRITE, REG_CTRL, 32'h101, 3'd2, last_write + 2));

    while (!(model.fine_holding && model.now >= model.fine_block.start + 16384 + 4 * L + 8))
      @(negedge clk);
    check(!(model.coarse_holding && model.now >= model.coarse_block.start + 16384 + 4 * L + 2),
          "coarse array ended a pass after the clear");
    read_expect(REG_PASS_CYCLES, 16384 + 4 * L, '1, "PASS_CYCLES of the fine array alone");
    read_expect(REG_HANDOFF_CYCLES, 7, '1, "HANDOFF_CYCLES after a clear at the handoff");

    while (model.blocks_mapped_fine == fine_blocks)
      @(negedge clk);
    check(model.blocks_mapped_coarse == fine_blocks + 1, "coarse array ended a block after the clear");
    read_expect(REG_BLOCK_CYCLES, 65539 + 16 * L, '1, "BLOCK_CYCLES of the fine array alone");
  endtask

  // Settings copied once per period: PRN, delay, Doppler and code rate
  // written after the first block of a three-block period, and N lowered to
  // 1 after its second block, both reach only the next period. The epochs
  // come just after a word, so every block has offset 0, and both code
  // rates are off the nominal rate.
  task automatic test_settings();
    real              delay_a;
    real              delay_b;
    scene_t  scene;
    bit [31:0]        value;
    delay_a = 700.6;
    delay_b = 81.2;
    scene = scene_one(5, delay_a + 6.5 - L, doppler_bin_hertz(-1500.0, 5), 0.45);
    frontend.use_scene(scene_add(scene, 12, delay_b + 13.2 - L, doppler_bin_hertz(2000.0, 2), 0.45));
    expect_period(0, delay_a + 6.5 - L, 5, phase_of_chips(delay_a), increment_of(-1500.0), 3);
    expect_period(1, delay_b + 13.2 - L, 2, phase_of_chips(delay_b), increment_of(2000.0), 1);
    write_settings(5, delay_a, -1500.0, IF_HERTZ, 1, 6, 3, 16'hFFF9);
    read_expect(REG_CODE_RATE, 32'h0000_FFF9, '1, "CODE_RATE of period 0");
    enable(5'h1F);
    poll_enable = 1;
    plan_epochs_after_word(5);

    wait_epochs(2);
    repeat ($urandom_range(200, 90000)) @(posedge clk);
    bus_write(REG_PRN, 32'(12 - 1));
    bus_write(REG_DELAY, phase_of_chips(delay_b));
    bus_write(REG_DOPPLER, increment_of(2000.0));
    bus_write(REG_CODE_RATE, 32'h0000_0003);
    read_expect(REG_STATUS, {16'd1, 16'h0010}, 32'hFFFF_0010, "STATUS pending, period 1 next");
    read_expect(REG_CODE_RATE, 32'h0000_0003, '1, "CODE_RATE of period 1");
    read_expect(REG_EPOCH, 32'h0000_0000, 32'h0000_000F, "EPOCH offset of a word-aligned epoch");
    wait_epochs(3);
    repeat ($urandom_range(200, 90000)) @(posedge clk);
    bus_write(REG_INTEGRATION, 32'd1);
    wait_epochs(5);
    repeat (200) @(posedge clk);
    read_expect(REG_STATUS, {16'd2, 16'h0000}, 32'hFFFF_0010, "STATUS copy taken, period 2 next");
    clear_at_handoff();
    poll_enable = 1;
    wait_maps(4);
    check(maps_checked == 4 && fine_peaks_checked == 2, "maps not all checked");
  endtask

  // A formatter held not ready across period starts: whole periods are lost
  // and counted. An epoch 20,000 cycles after the one before restarts the
  // filling block.
  task automatic test_stall();
    real delay_chips;
    real tau;
    real spacing [$];
    delay_chips = 333.3;
    tau = delay_chips + 5.8 - L;
    frontend.use_scene(scene_one(23, tau, doppler_bin_hertz(-700.0, 6), 0.55));
    write_settings(23, delay_chips, -700.0, IF_HERTZ, 1, 6, 1);
    for (int p = 0; p < 3; p++)
      expect_period(p, tau, 6, phase_of_chips(delay_chips), increment_of(-700.0), 1);
    enable(5'h1F);
    poll_enable = 1;
    ready_mode = READY_HELD;
    spacing = {16368.0, 16368.0, 16368.0, 16368.0,
               20000.0 * real'(clock_period_ps) / real'(sample_period_ps), 16368.0};
    plan_epochs(7, 3000.0, spacing);
    wait_epochs(6);
    repeat (20000) @(posedge clk);
    check(maps.size() == 0, "maps sent while the formatter is not ready");
    ready_mode = READY_ALWAYS;
    wait_maps(6);
    quiet_bus();
    read_expect(REG_DROPS, {8'd0, 8'd1, 8'd2, 8'd0}, '1, "DROPS");
    read_expect(REG_PERIODS, {16'd6, 16'd4}, '1, "PERIODS");
    read_expect(REG_IRQ_STATUS, 32'h07, 32'h07, "IRQ_STATUS");
    check(maps_checked == 6 && fine_peaks_checked == 3, "maps not all checked");
  endtask

  // Full-scale code with no carrier over a period of four blocks: the coarse
  // map saturates in its third block.
  task automatic test_saturation();
    real delay_chips;
    scene_t scene;
    delay_chips = 20.0;
    scene = scene_one(1, delay_chips, 0.0, 1.0);
    scene.source = SOURCE_CODE;
    frontend.use_scene(scene);
    frontend.code_negative = 1;
    expect_period(0, delay_chips, 4, phase_of_chips(delay_chips), 0, 4, 0);
    expected[0].saturated = 1;
    bus_write(REG_PRN, 0);
    bus_write(REG_DELAY, phase_of_chips(delay_chips));
    bus_write(REG_INTEGRATION, 4);
    enable(5'h1F);
    poll_enable = 1;
    plan_epochs(5, 3000.0);

    // I and Q clip at -32,768 in the first block, so its peak bin is 2^31
    while (model.blocks_mapped_coarse < 1)
      @(posedge clk);
    repeat (10) @(posedge clk);
    read_expect(REG_PEAK_SUM, 32'h4000_0000, 32'hC000_0000, "PEAK_SUM of the first full-scale block");
    wait_maps(2);
    quiet_bus();
    read_expect(REG_IRQ_STATUS, 32'h0B, 32'h0B, "IRQ_STATUS saturated");
    check(maps_checked == 2, "maps not all checked");
  endtask

  // A strong reflection over a period of 16 blocks at a coarse scale shift
  // of 0. No single block reaches full scale, but the strongest bins clip
  // within the period. The fine map stays below full scale.
  task automatic test_strong();
    real       delay_chips;
    real       tau;
    bit [31:0] value;
    delay_chips = 402.6;
    tau = delay_chips + 7.3 - L;
    frontend.use_scene(scene_one(17, tau, doppler_bin_hertz(-1200.0, 3), STRONG_AMPLITUDE));
    expect_period(0, tau, 3, phase_of_chips(delay_chips), increment_of(-1200.0), 16);
    expected[0].saturated = 1;
    expected[0].clip_near = 1;

    // +bad_input sets the coarse shift that the specification gives for
    // N = 16, with which the sums must not clip
    write_settings(17, delay_chips, -1200.0, IF_HERTZ, bad_input ? 1 : 0, STRONG_FINE_SHIFT, 16);
    enable(5'h1F);
    poll_enable = 1;
    plan_epochs(17, 3000.0);

    while (model.blocks_mapped_coarse < 1)
      @(posedge clk);
    repeat (10) @(posedge clk);
    bus_read(REG_PEAK_SUM, value);
    $display("PEAK_SUM of the first block %h", value);
    check(value < 32'h4000_0000, $sformatf("PEAK_SUM of the first block %h, at full scale", value));
    wait_maps(2);
    quiet_bus();
    begin
      int clipped;
      clipped = 0;
      for (int m = 0; m < 8; m++)
        for (int j = 0; j < BINS; j++)
          clipped += int'(maps[0].power[m][j] == 32'hFFFF_FFFF);
      $display("coarse map flag %b with %0d clipped bins", maps[0].header[3][0], clipped);
    end
    read_expect(REG_IRQ_STATUS, 32'h0B, 32'h0B, "IRQ_STATUS saturated");
    read_expect(REG_PEAK, {16'd16, 16'd0}, 32'hFFFF_0000, "PEAK block count");
    check(maps_checked == 2 && fine_peaks_checked == 1, "maps not all checked");
  endtask

  // A reflection swept from d + 0.90 to d + 1.10 chips in steps of 0.02
  // chip, d + 1 being coarse bin L, one block per point. The fine maximum
  // must stay at least three bins from each edge.
  task automatic test_sweep();
    localparam int POINTS = 11;
    real taus [POINTS];
    real delays [POINTS];
    real hertz;
    real shift;
    hertz = doppler_bin_hertz(-500.0, 5);

    // with +bad_input the reflection lies 0.4 chip later than expected
    shift = bad_input ? 0.4 : 0.0;
    for (int k = 0; k < POINTS; k++) begin
      delays[k] = 40.0 + real'($urandom_range(0, 900000)) / 1000.0;
      taus[k] = delays[k] - 0.10 + 0.02 * k;
      frontend.scene_plan.push_back(scene_one(14, taus[k] + shift, hertz, 0.6));
      expect_period(k, taus[k], 5, phase_of_chips(delays[k]), increment_of(-500.0), 1);
      expected[k].margin = 1;
    end
    frontend.scene_plan.push_back(scene_one(14, taus[POINTS - 1] + shift, hertz, 0.6));
    write_settings(14, delays[0], -500.0, IF_HERTZ, 1, 6, 1);
    enable(5'h1F);
    poll_enable = 1;
    plan_epochs(POINTS + 1, 3000.0);

    for (int k = 1; k < POINTS; k++) begin
      wait_epochs(k + 1);
      repeat ($urandom_range(500, 95000)) @(posedge clk);
      bus_write(REG_DELAY, phase_of_chips(delays[k]));
    end
    wait_maps(2 * POINTS);
    check(maps_checked == 2 * POINTS && fine_peaks_checked == POINTS, "maps not all checked");
  endtask

  // A core reset two cycles after a word is received, asserted in the data
  // phase of a CODE_RATE write, which must not land. ENABLE is written in
  // the first cycle after the release and an epoch comes before the next
  // word, which must be ignored. A second epoch, registered in the cycle
  // that receives that word, is taken with c = 0 (p = 948) for the word
  // after it.
  task automatic epoch_after_core_reset(real delay_chips);
    longint at_ps;
    real    epoch_ns;
    int     position;
    quiet_bus();
    do
      @(negedge clk);
    while (!(model.toggle_delayed != model.toggle_reference && !model.reset_sync_2));
    void'(bus_push(BUS_WRITE, REG_CODE_RATE, 32'h0000_1234, 3'd2, cycle + 1));
    at_ps = now_ps() + 2 * clock_period_ps + 2 * longint'($urandom_range(1, 32'(clock_period_ps / 4 - 1)));
    fork
      core_reset(at_ps);
      begin
        wait (release_now);
        void'(bus_push(BUS_WRITE, REG_CTRL, 32'h1, 3'd2, cycle + 1));
        epoch_ns = $realtime + 4.5 * real'(clock_period_ps) / 1000.0;
        check(frontend.epoch_plan.size() == 0 || frontend.epoch_plan[0] > epoch_ns + 100000.0,
              "planned epoch too close to the one after the reset");
        frontend.epoch_plan.push_front(epoch_ns);
        frontend.epoch_signal.push_front(epoch_ns);
      end
    join

    // An epoch strobed one cycle after the first synchronizer stage takes
    // the toggle is registered in the cycle that receives the word.
    do
      @(negedge clk);
    while (model.toggle_sync_1 == model.toggle_sync_2);
    epoch_ns = $realtime + real'(clock_period_ps) / 1000.0;
    frontend.epoch_plan.push_front(epoch_ns);
    frontend.epoch_signal.push_front(epoch_ns);

    while (model.epoch_words == 0)
      @(posedge clk);
    position = 948;
    read_expect(REG_EPOCH, {16'd1, 9'd0, 3'(position >> 9), 4'(position >> 12)}, '1,
                "EPOCH of an epoch in the cycle that receives the first word after a core reset");
    read_expect(REG_CODE_RATE, 0, '1, "CODE_RATE after a reset in its write's data phase");
    write_settings(9, delay_chips, 300.0, IF_HERTZ, 1, 6, 1);
    enable(5'h1F);
  endtask

  // Resets in each cycle of a word handoff, with the toggle at 0 and at 1,
  // during a block fill; then one in the middle of a map stream, with a block
  // in the fine array and another filling.
  task automatic handoff_resets(int kind, real delay_chips);
    longint at_ps;
    for (int value = 0; value < 2; value++)
      for (int k = 0; k < 4; k++) begin
        handoff_time(value[0], k, at_ps);
        case (kind)
          0: core_reset_with_accesses(at_ps);
          1: sample_reset_with_accesses(at_ps);
          default: both_resets_with_accesses(at_ps);
        endcase
        repeat (6) @(posedge clk);
        write_settings(9, delay_chips, 300.0, IF_HERTZ, 1, 6, 1);
        enable(5'h1F);
        repeat ($urandom_range(1, 40)) @(posedge clk);
      end
  endtask

  // An epoch strobed from slot 10 of the first word after a reset, with the
  // reflection's code starting at it, must be ignored, so no block fills
  // after that word. The next epochs come 16,368 and 32,736 samples later,
  // and the first block after the reset is framed by the first of them.
  task automatic epoch_in_first_word(bit first_toggle);
    int sent;
    check(frontend.epoch_plan.size() == 0 || frontend.epoch_plan[0] > $realtime + 100000.0,
          "planned epoch too close to the reset");
    frontend.epoch_plan.delete();
    frontend.epoch_signal.delete();
    while (model.slot < 10 && model.toggle == first_toggle)
      @(negedge clk);
    sent = frontend.epochs_sent;
    plan_epochs(3, real'($urandom_range(1, 50)));
    wait_epochs(sent + 1);
    check(model.toggle_sync_2 == first_toggle && !model.reset_sync_2 && model.enable,
          "epoch not strobed while the first word after the reset is packed");

    while (model.toggle_delayed == model.toggle_reference)
      @(posedge clk);
    repeat (4) @(posedge clk);
    read_expect(REG_STATUS, 0, 32'h1, "STATUS filling after an epoch in the first word after a reset");
  endtask

  task automatic test_resets(int kind);
    real    delay_chips;
    real    tau;
    longint at_ps;
    bit     first_toggle;
    delay_chips = 612.7;
    tau = delay_chips + 8.2 - L;
    frontend.use_scene(scene_one(9, tau, doppler_bin_hertz(300.0, 3), 0.55));
    write_settings(9, delay_chips, 300.0, IF_HERTZ, 1, 6, 1);
    enable(5'h1F);
    poll_enable = 1;
    plan_epochs(5, 3000.0);

    wait_epochs(1);
    repeat (2000) @(posedge clk);
    handoff_resets(kind, delay_chips);
    if (kind == 0)
      epoch_after_core_reset(delay_chips);
    poll_enable = 1;

    // mid-traffic: a map streaming, a block in the fine array, one filling
    while (!(model.stream_valid && model.stream_index > 20 + $urandom_range(0, 100)))
      @(posedge clk);
    at_ps = now_ps() + 2 * longint'($urandom_range(1, 4000));
    first_toggle = 0;

    // A core reset alone comes 30 to 40 cycles after a word, so the first
    // word after it is 6 to 7.5 samples packed when the reset pipeline ends.
    if (kind == 0) begin
      do
        @(negedge clk);
      while (model.toggle_delayed == model.toggle_reference);
      first_toggle = model.toggle;
      at_ps = now_ps() + longint'($urandom_range(30, 40)) * clock_period_ps
              + 2 * longint'($urandom_range(1, 32'(clock_period_ps / 2 - 1)));
    end
    case (kind)
      0: core_reset_with_accesses(at_ps);
      1: sample_reset_with_accesses(at_ps);
      default: both_resets_with_accesses(at_ps);
    endcase
    repeat (6) @(posedge clk);
    write_settings(9, delay_chips, 300.0, IF_HERTZ, 1, 6, 1);
    enable(5'h1F);

    // the maps of the next whole block after the reset; a sample reset
    // leaves the map being sent and the block in the fine array alone
    for (int p = 0; p < 2; p++)
      expect_period(p, tau, 3, phase_of_chips(delay_chips), increment_of(300.0), 1);
    maps.delete();
    epoch_in_first_word(first_toggle);
    poll_enable = 1;
    if (kind == 1) begin
      wait_maps(4);
      check(maps[0].period == 0 && maps[1].period == 0 && maps[2].period == 1 && maps[3].period == 1,
            "maps after a sample reset are not periods 0, 0, 1, 1");
    end else begin
      wait_maps(2);
      check(maps[0].period == 0 && maps[1].period == 0, "maps after a core reset are not of period 0");
    end
    check(maps_checked == maps.size() && fine_peaks_checked == maps.size() / 2, "maps not all checked");
    quiet_bus();
  endtask

  // ---------------------------------------------------------------------
  // start

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 9.4339;
    bad_input = $test$plusargs("bad_input");
    void'($urandom(seed));
    clock_period_ps = 2 * longint'(period_ns * 500.0 + 0.5);
    clock_start_ps = 2 * longint'($urandom_range(1000, 4000)) + 1;
    sample_start_ps = 2 * longint'($urandom_range(1000, 30000));
    frontend.sample_period_ns = real'(sample_period_ps) / 1000.0;
    frontend.clock_period_ns = real'(clock_period_ps) / 1000.0;
    $display("test %s seed %0d clk %0d ps smp_clk %0d ps", test_name, seed, clock_period_ps,
             sample_period_ps);
    bring_up();
    case (test_name)
      "workload":     test_workload();
      "window":       test_window();
      "tracker":      test_tracker();
      "settings":     test_settings();
      "stall":        test_stall();
      "saturation":   test_saturation();
      "reset_core":   test_resets(0);
      "reset_sample": test_resets(1);
      "reset_both":   test_resets(2);
      "strong":       test_strong();
      "sweep":        test_sweep();
      default:        check(0, {"unknown test ", test_name});
    endcase
    finish_run();
  end

  // watchdog
  initial begin
    #25ms;
    $display("BENCH ERROR watchdog: the run did not finish");
    errors++;
    finish_run();
  end

endmodule
