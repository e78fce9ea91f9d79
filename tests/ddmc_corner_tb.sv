`timescale 1ns/1ps

// Register resets, and the fine replica at the end of the code period
module ddmc_corner_tb;

  import ddmc_tb_pkg::*;

  localparam int SCAN_CHAINS = ddmc_pkg::SCAN_CHAINS;
  localparam int REGISTERS = 22;
  localparam real IF_HERTZ = 4.092e6;
  localparam longint CODE_PERIOD_Q22 = 64'd4290772992;
  localparam longint CHIP = 64'd4194304;
  localparam longint NOMINAL_RATE = 64'd262144;

  // register indices
  localparam int CTRL = REG_CTRL / 4;
  localparam int PRN = REG_PRN / 4;
  localparam int DELAY = REG_DELAY / 4;
  localparam int DOPPLER = REG_DOPPLER / 4;
  localparam int IF_WORD = REG_IF / 4;
  localparam int CODE_RATE = REG_CODE_RATE / 4;
  localparam int SCALE = REG_SCALE / 4;
  localparam int INTEGRATION = REG_INTEGRATION / 4;
  localparam int MARGIN = REG_MARGIN / 4;
  localparam int IRQ_ENABLE = REG_IRQ_ENABLE / 4;
  localparam int IRQ_STATUS = REG_IRQ_STATUS / 4;
  localparam int STATUS = REG_STATUS / 4;
  localparam int PERIODS = REG_PERIODS / 4;
  localparam int DROPS = REG_DROPS / 4;
  localparam int EPOCH = REG_EPOCH / 4;
  localparam int PEAK = REG_PEAK / 4;
  localparam int PEAK_SUM = REG_PEAK_SUM / 4;
  localparam int WINDOW = REG_WINDOW / 4;
  localparam int PASS_CYCLES = REG_PASS_CYCLES / 4;
  localparam int BLOCK_CYCLES = REG_BLOCK_CYCLES / 4;
  localparam int HANDOFF_CYCLES = REG_HANDOFF_CYCLES / 4;

  // run options
  string  test_name;
  int     seed;
  bit     bad_input;
  real    period_ns;
  longint clock_period_ps;
  longint clock_start_ps;
  longint sample_period_ps = 61094;
  longint sample_start_ps;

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

  // results
  longint checks = 0;
  int     errors = 0;
  int     differences = 0;
  longint cycle = 0;
  bit     comparing = 0;

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors - differences <= 40)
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

  // clocks
  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  // clk rises on odd and smp_clk on even picoseconds, so their rising edges
  // never meet; resets are moved off every edge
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

  always @(posedge clk)
    cycle <= cycle + 1;

  // AHB-Lite master
  typedef struct {
    bit        write;
    bit [11:0] address;
    bit [31:0] data;
    bit [2:0]  size;
    bit [1:0]  trans;
    longint    not_before;
    int        tag;
  } bus_command_t;

  bus_command_t bus_queue [$];
  bus_command_t address_phase;
  bus_command_t data_phase;
  bit           address_valid = 0;
  bit           data_valid = 0;
  int           next_tag = 1;
  logic [31:0]  bus_result [int];
  bit           bus_aborted [int];

  assign ahb_hready = !data_valid || ref_hreadyout;

  // Reads take any size and ignored address bits; writes are words.
  function automatic int bus_push(bit write, bit [11:0] address, bit [31:0] data, longint not_before = 0);
    bus_command_t command;
    command.write = write;
    command.address = address | 12'($urandom_range(0, 3));
    command.data = data;
    command.size = write ? 3'd2 : 3'($urandom_range(0, 2));
    command.trans = 2'b10 | 2'($urandom_range(0, 1));
    command.not_before = not_before;
    command.tag = next_tag++;
    bus_queue.push_back(command);
    return command.tag;
  endfunction

  function automatic void bus_step(bit ready);
    if (!ahb_hresetn) begin
      if (address_valid)
        bus_aborted[address_phase.tag] = 1;
      if (data_valid && !bus_result.exists(data_phase.tag))
        bus_aborted[data_phase.tag] = 1;
      address_valid = 0;
      data_valid = 0;
    end else if (ready) begin
      data_valid = address_valid;
      data_phase = address_phase;
      address_valid = 0;
    end
    if (!address_valid && ahb_hresetn && bus_queue.size() > 0 && bus_queue[0].not_before <= cycle) begin
      address_phase = bus_queue.pop_front();
      address_valid = 1;
    end

    if (address_valid) begin
      ahb_hsel = 1'b1;
      ahb_haddr = address_phase.address;
      ahb_htrans = address_phase.trans;
      ahb_hwrite = address_phase.write;
      ahb_hsize = address_phase.size;
    end else begin
      ahb_hsel = 1'($urandom_range(0, 1));
      ahb_haddr = 12'($urandom);
      ahb_htrans = 2'($urandom_range(0, 1));
      ahb_hwrite = 1'($urandom_range(0, 1));
      ahb_hsize = 3'($urandom_range(0, 2));
    end
    ahb_hwdata = data_valid && data_phase.write ? data_phase.data : $urandom;
  endfunction

  task automatic bus_wait(int tag, output logic [31:0] data);
    while (!bus_result.exists(tag) && !bus_aborted.exists(tag))
      @(posedge clk);
    data = bus_result.exists(tag) ? bus_result[tag] : 32'hDEAD_DEAD;
  endtask

  task automatic bus_write(bit [11:0] address, bit [31:0] data);
    logic [31:0] ignored;
    bus_wait(bus_push(1, address, data), ignored);
  endtask

  // formatter, ready three cycles in four
  map_record_t maps [$];
  map_record_t receiving;
  int          words_received = 0;
  bit [31:0]   held_data;
  bit          held_valid = 0;

  task automatic wait_maps(int count);
    while (maps.size() < count)
      @(posedge clk);
  endtask

  function automatic void receive_map_word();
    if (!ahb_hresetn) begin
      words_received = 0;
      held_valid = 0;
      return;
    end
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
        check(receiving.fine == maps.size() % 2, "coarse and fine maps do not alternate");
        maps.push_back(receiving);
        words_received = 0;
      end
    end
  endfunction

  // Outputs are compared at the falling edge of clk, then the inputs for
  // the next rising edge are driven and completed transfers are taken.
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
        differences++;
        if (differences <= 20)
          $display("BENCH ERROR cycle %0d: outputs differ, design hreadyout %b hresp %b hrdata %h irq %b map_valid %b map_data %h map_last %b, model %b %b %h %b %b %h %b",
                   cycle, dut_hreadyout, dut_hresp, dut_hrdata, dut_irq, dut_map_valid,
                   dut_map_data, dut_map_last, ref_hreadyout, ref_hresp, ref_hrdata, ref_irq,
                   ref_map_valid, ref_map_data, ref_map_last);
      end
    end

    bus_step(ready_before);
    frontend.epoch_step();
    map_ready = $urandom_range(0, 3) != 0;
    scan_in = SCAN_CHAINS'({$urandom, $urandom});
    ready = !data_valid || ref_hreadyout;
    ready_before = ready;
    if (data_valid && ready && ahb_hresetn)
      bus_result[data_phase.tag] = data_phase.write ? data_phase.data : dut_hrdata;
    receive_map_word();
  end

  // register table
  string register_names [REGISTERS] = '{"ID", "CTRL", "PRN", "DELAY", "DOPPLER", "IF", "CODE_RATE",
                                        "SCALE", "INTEGRATION", "MARGIN", "IRQ_ENABLE", "IRQ_STATUS",
                                        "STATUS", "PERIODS", "DROPS", "EPOCH", "PEAK", "PEAK_SUM",
                                        "WINDOW", "PASS_CYCLES", "BLOCK_CYCLES", "HANDOFF_CYCLES"};

  function automatic bit [31:0] reset_value(int index);
    case (index)
      0:           return {16'hDD3C, 8'h0A, 8'(L)};
      INTEGRATION: return 32'd1;
      default:     return 32'd0;
    endcase
  endfunction

  // bits that a write sets; CTRL.CLEAR reads 0 and MARGIN is read-only
  function automatic bit [31:0] write_mask(int index);
    case (index)
      CTRL:                    return 32'h0000_0001;
      PRN:                     return 32'h0000_001F;
      DELAY, DOPPLER, IF_WORD: return 32'hFFFF_FFFF;
      CODE_RATE:               return 32'h0000_FFFF;
      SCALE:                   return 32'h0000_00FF;
      INTEGRATION:             return 32'h0000_001F;
      IRQ_ENABLE:              return 32'h0000_001F;
      default:                 return 32'h0000_0000;
    endcase
  endfunction

  function automatic bit fields_differ(int index, bit [31:0] value);
    if (index == SCALE)
      return value[3:0] != 0 && value[7:4] != 0;
    return (value & write_mask(index)) != (reset_value(index) & write_mask(index));
  endfunction

  bit [31:0]   expected [REGISTERS];
  bit [31:0]   known [REGISTERS];
  logic [31:0] last_read [REGISTERS];

  function automatic void expect_reset();
    for (int i = 0; i < REGISTERS; i++) begin
      expected[i] = reset_value(i);
      known[i] = '1;
    end
  endfunction

  task automatic bus_idle();
    while (bus_queue.size() > 0 || address_valid || data_valid)
      @(posedge clk);
  endtask

  // every register and one address that names none
  task automatic read_all(string when);
    int          tags [REGISTERS + 1];
    bit [11:0]   unmapped;
    logic [31:0] value;
    unmapped = 12'(4 * $urandom_range(REGISTERS, 1023));
    for (int i = 0; i < REGISTERS; i++)
      tags[i] = bus_push(0, 12'(4 * i), 0);
    tags[REGISTERS] = bus_push(0, unmapped, 0);
    for (int i = 0; i < REGISTERS; i++) begin
      bus_wait(tags[i], value);
      last_read[i] = value;
      check((value & known[i]) === (expected[i] & known[i]),
            $sformatf("%s: %s reads %h, expected %h under mask %h", when, register_names[i], value,
                      expected[i], known[i]));
    end
    bus_wait(tags[REGISTERS], value);
    check(value === 0, $sformatf("%s: unused address %h reads %h", when, unmapped, value));
  endtask

  // Every field of a read-write register gets a value other than its reset
  // value: all bits flipped in round 0, random after that.
  task automatic write_all(int round, bit high_shifts = 0);
    logic [31:0] value;
    bit [31:0]   mask;
    int          last;
    for (int i = 0; i < REGISTERS; i++) begin
      mask = write_mask(i);
      value = $urandom;
      if (round == 0)
        value = (value & ~mask) | (~reset_value(i) & mask);
      else if (mask != 0)
        while (!fields_differ(i, value))
          value = (value & ~mask) | ($urandom & mask);
      if (i == SCALE && high_shifts)
        value[7:0] = value[7:0] | 8'h88;

      // no CLEAR, and no ones written to IRQ_STATUS, so the counts and
      // events that a sample reset leaves stay for the next core reset
      if (i == CTRL)
        value[8] = 1'b0;
      if (i == IRQ_STATUS)
        value[4:0] = '0;
      last = bus_push(1, 12'(4 * i), value);
      expected[i] = (expected[i] & ~mask) | (value & mask);
    end
    last = bus_push(1, 12'(4 * $urandom_range(REGISTERS, 1023)), $urandom);
    bus_wait(last, value);
    bus_idle();
    expected[STATUS][4] = 1'b1;
  endtask

  // Core reset at its minimum length: asserted anywhere in a cycle and
  // released one nanosecond after the first edge that ends two whole periods.
  task automatic core_reset(longint at_ps);
    longint asserted_ps;
    wait_until_ps(clear_of_edges(at_ps));
    ahb_hresetn = 1'b0;
    asserted_ps = now_ps();
    do
      @(posedge clk);
    while (now_ps() + 1000 < asserted_ps + 2 * clock_period_ps);
    #1ns;
    ahb_hresetn = 1'b1;
    expect_reset();
  endtask

  // the reset in the second half of the write's data phase
  task automatic core_reset_in_write(bit [11:0] address, bit [31:0] data);
    longint at_ps;
    @(negedge clk);
    void'(bus_push(1, address, data, cycle + 1));
    at_ps = now_ps() + 2 * clock_period_ps + 2 * longint'($urandom_range(1, 32'(clock_period_ps / 4 - 1)));
    core_reset(at_ps);
  endtask

  // Sample reset at its minimum length. STATUS read while it is held shows
  // bit 5, from the third cycle of the reset until well after its end.
  task automatic sample_reset(longint at_ps, bit read_status);
    int          tag;
    logic [31:0] value;
    wait_until_ps(clear_of_edges(at_ps));
    smp_rst_n = 1'b0;
    if (read_status)
      tag = bus_push(0, REG_STATUS, 0, cycle + 4);
    wait_until_ps(clear_of_edges(now_ps() + 2 * sample_period_ps));
    smp_rst_n = 1'b1;
    if (read_status) begin
      bus_wait(tag, value);
      check(value === (expected[STATUS] | 32'h20),
            $sformatf("STATUS during a sample reset reads %h, expected %h", value, expected[STATUS] | 32'h20));
    end
  endtask

  function automatic longint random_time();
    return now_ps() + 2 * longint'($urandom_range(1, 32'(clock_period_ps / 2)));
  endfunction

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

  function automatic void plan_epochs(int count, real first_after_ns);
    for (int i = 0; i < count; i++)
      frontend.plan_epoch($realtime + first_after_ns + 16368.0 * i * frontend.sample_period_ns);
  endfunction

  task automatic wait_epochs(int count);
    while (frontend.epochs_sent < count)
      @(posedge clk);
  endtask

  function automatic longint window_centre(bit [31:0] delay, int d, bit upper);
    longint centre;
    centre = (longint'(delay) + longint'(d - L) * CHIP + (upper ? 3670016 : 1048576)) % CODE_PERIOD_Q22;
    return centre < 0 ? centre + CODE_PERIOD_Q22 : centre;
  endfunction

  // The fine array starts its replica one chip before Y_g. Taken without
  // the modulo, Y_g below -1022 chips puts that start below -1023 chips,
  // which must be reduced by two code periods.
  function automatic bit start_wraps(longint centre, int half);
    return 2 * NOMINAL_RATE + longint'(L - half * L) * 209715 - centre < -1022 * CHIP;
  endfunction

  // Both resets low from time 0, the sample reset for two whole smp_clk
  // periods from the clock's first edge.
  task automatic bring_up();
    repeat (3) @(posedge clk);
    comparing = 1;
    wait_until_ps(clear_of_edges(sample_start_ps + 2 * sample_period_ps
                                 + 2 * longint'($urandom_range(100, 40000))));
    smp_rst_n = 1'b1;
    repeat ($urandom_range(2, 30)) @(posedge clk);
    #1ns;
    ahb_hresetn = 1'b1;
    expect_reset();
  endtask

  // Registers after each kind of reset, from non-reset values. Round 1's
  // reset cuts into the data phase of a SCALE write, which must not land.
  // Round 5 leaves large shifts in SCALE for the map that follows.
  task automatic test_register_resets();
    longint    at_ps;
    scene_t    scene;
    int        delay;
    int        doppler;
    bit [31:0] coarse_largest;
    bit [31:0] fine_largest;
    int        d;
    int        m;
    bit        upper;

    known[STATUS][5] = 1'b0;
    read_all("after power-up");
    known[STATUS][5] = 1'b1;
    for (int round = 0; round < 6; round++) begin
      write_all(round, round == 5);
      read_all($sformatf("round %0d written", round));
      case (round)
        1: begin
          core_reset_in_write(REG_SCALE, 32'h0000_0033 | ($urandom & 32'hFFFF_FF77));
          read_all("round 1 after a core reset in a SCALE write");
        end
        2: begin
          sample_reset(random_time(), 1);
          repeat (40) @(posedge clk);
          expected[DROPS] += 32'h0100_0000;
          expected[IRQ_STATUS][4] = 1'b1;
          read_all("round 2 after a sample reset");
        end
        4: begin
          at_ps = random_time();
          fork
            sample_reset(at_ps, 0);
            begin
              core_reset(at_ps);
              known[STATUS][5] = 1'b0;
              read_all("round 4 after both resets");
            end
          join
          repeat (40) @(posedge clk);
          known[STATUS][5] = 1'b1;
          read_all("round 4 after both resets, sample domain out of reset");
        end
        default: begin
          core_reset(random_time());
          read_all($sformatf("round %0d after a core reset", round));
        end
      endcase
    end

    // Full-scale code without carrier clips the peak bins' I and Q at
    // -32,768 (2^31) only with a coarse shift of 0 and a fine shift of at
    // most 7.
    scene = scene_one(1, 0.0, 0.0, 1.0);
    scene.source = SOURCE_CODE;
    frontend.use_scene(scene);
    frontend.code_negative = 1;
    bus_write(REG_CTRL, 32'h1);
    expected[CTRL] = 1;
    plan_epochs(1, 3000.0);
    wait_maps(2);
    largest_bin(maps[0], delay, doppler, coarse_largest);
    largest_bin(maps[1], delay, doppler, fine_largest);
    $display("maps with reset settings: coarse maximum %h, fine maximum %h", coarse_largest, fine_largest);
    check(coarse_largest == 32'h8000_0000 && fine_largest == 32'h8000_0000,
          $sformatf("largest bins %h coarse and %h fine with reset settings, expected 80000000",
                    coarse_largest, fine_largest));

    // registers after the period, then with every field written
    d = int'(maps[0].header[3][12:8]);
    m = int'(maps[0].header[3][18:16]);
    upper = maps[0].header[3][20];
    check(maps[1].header[1] == 32'(window_centre(0, d, upper)),
          $sformatf("window centre %h from reset settings", maps[1].header[1]));
    bus_idle();
    expected[STATUS] = {16'd1, 16'd0};
    expected[IRQ_STATUS] = 32'h03;
    expected[PERIODS] = {16'd2, 16'd1};
    expected[EPOCH] = {16'd1, 16'd0};
    known[EPOCH] = 32'hFFFF_0000;
    expected[PEAK] = {16'd1, 3'd0, upper, 1'b0, 3'(m), 3'd0, 5'(d)};
    expected[PEAK_SUM] = 32'((longint'(maps[0].power[m][d]) + longint'(maps[0].power[m][d+1])) >> 1);
    expected[WINDOW] = 32'(window_centre(0, d, upper));
    expected[PASS_CYCLES] = 16384 + 4 * L;
    expected[BLOCK_CYCLES] = 65539 + 16 * L;
    expected[HANDOFF_CYCLES] = 7;
    read_all("after a period with reset settings");
    write_all(6);
    sample_reset(random_time(), 1);
    repeat (40) @(posedge clk);
    expected[DROPS] += 32'h0100_0000;
    expected[IRQ_STATUS][4] = 1'b1;
    read_all("before the last core reset");
    for (int i = CTRL; i < REGISTERS; i++)
      if (i != MARGIN)
        check(last_read[i] !== reset_value(i),
              $sformatf("%s holds its reset value before the last core reset", register_names[i]));
    core_reset(random_time());
    read_all("after the last core reset");
  endtask

  // maps of one period against its reflection
  task automatic check_period(int period, real delay_chips, real tau, bit half_zero_wraps);
    map_record_t coarse;
    map_record_t fine;
    pair_t       pair;
    bit [31:0]   delay_reg;
    longint      centre;
    real         position;
    int          delay;
    int          doppler;
    bit [31:0]   value;
    coarse = maps[2 * period];
    fine = maps[2 * period + 1];
    delay_reg = phase_of_chips(delay_chips);
    check(coarse.period == period && fine.period == period,
          $sformatf("maps of periods %0d and %0d, expected %0d", coarse.period, fine.period, period));
    check(coarse.header[1] == delay_reg,
          $sformatf("period %0d coarse header delay %h, expected %h", period, coarse.header[1], delay_reg));
    check(coarse.header[3][28:24] == 1, $sformatf("period %0d header N is not 1", period));

    pair = strongest_pair(coarse);
    check(pair.delay == int'(coarse.header[3][12:8]) && pair.doppler == int'(coarse.header[3][18:16])
          && pair.upper == coarse.header[3][20],
          $sformatf("period %0d header word 3 %h, map gives pair %0d/%0d/%b", period, coarse.header[3],
                    pair.delay, pair.doppler, pair.upper));
    position = chip_difference(tau, real'(delay_reg) / CHIP_Q22) + L;
    check(pair.doppler == 2 && position > pair.delay - 0.15 && position < pair.delay + 1.15,
          $sformatf("period %0d coarse peak at pair %0d Doppler %0d, reflection at bin %.3f Doppler 2",
                    period, pair.delay, pair.doppler, position));

    centre = window_centre(delay_reg, int'(coarse.header[3][12:8]), coarse.header[3][20]);
    check(fine.header[1] == 32'(centre),
          $sformatf("period %0d window centre %h, expected %h", period, fine.header[1], 32'(centre)));
    check(start_wraps(centre, 1) && start_wraps(centre, 0) == half_zero_wraps,
          $sformatf("period %0d window centre %.4f chips starts below -1023 chips in half 0 %b and half 1 %b, expected %b and 1",
                    period, real'(centre) / CHIP_Q22, start_wraps(centre, 0), start_wraps(centre, 1),
                    half_zero_wraps));

    largest_bin(fine, delay, doppler, value);
    position = L + chip_difference(tau, real'(centre) / CHIP_Q22) / 0.05;
    $display("period %0d window centre %.4f chips, fine maximum at delay bin %0d Doppler bin %0d, reflection at fine bin %.2f",
             period, real'(centre) / CHIP_Q22, delay, doppler, position);
    check(delay > position - 1.6 && delay < position + 1.6 && doppler >= 3 && doppler <= 5,
          $sformatf("period %0d fine maximum at %0d/%0d, reflection at fine bin %.2f", period, delay,
                    doppler, position));
  endtask

  // One reflection per period in the last chip of the code period. Period
  // 0's window centre starts both delay halves' replicas below -1023 chips,
  // period 1's only half 1's.
  task automatic test_code_wrap();
    real delays [2];
    real taus [2];
    real hertz;
    real shift;
    delays = '{1020.0, 1020.2};
    taus = '{delays[0] + 2.65, delays[1] + 2.35};
    hertz = IF_HERTZ + 2500.0 + 500.0 * (2 - 4);

    // with +bad_input the reflection lies 0.4 chip earlier than expected
    shift = bad_input ? -0.4 : 0.0;
    for (int p = 0; p < 2; p++)
      frontend.scene_plan.push_back(scene_one(26, taus[p] + shift, hertz, 0.6));
    bus_write(REG_PRN, 32'd25);
    bus_write(REG_DELAY, phase_of_chips(delays[0]));
    bus_write(REG_DOPPLER, increment_of(2500.0));
    bus_write(REG_IF, increment_of(IF_HERTZ));
    bus_write(REG_CODE_RATE, 32'hA5C3_0000);
    bus_write(REG_SCALE, 32'h61);
    bus_write(REG_INTEGRATION, 32'd1);
    bus_write(REG_IRQ_ENABLE, 32'h1F);
    bus_write(REG_CTRL, 32'h1);
    plan_epochs(2, 3000.0);

    // period 1's delay, after period 0's copy and before period 1's
    wait_epochs(2);
    repeat ($urandom_range(500, 95000)) @(posedge clk);
    bus_write(REG_DELAY, phase_of_chips(delays[1]));
    wait_maps(4);
    check_period(0, delays[0], taus[0], 1);
    check_period(1, delays[1], taus[1], 0);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "register_resets";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 9.4339;
    bad_input = $test$plusargs("bad_input");
    void'($urandom(seed));
    clock_period_ps = 2 * longint'(period_ns * 500.0);
    clock_start_ps = 2 * longint'($urandom_range(1000, 4000)) + 1;
    sample_start_ps = 2 * longint'($urandom_range(1000, 30000));
    frontend.sample_period_ns = real'(sample_period_ps) / 1000.0;
    frontend.clock_period_ns = real'(clock_period_ps) / 1000.0;
    $display("test %s seed %0d clk %0d ps smp_clk %0d ps", test_name, seed, clock_period_ps,
             sample_period_ps);
    bring_up();
    case (test_name)
      "register_resets": test_register_resets();
      "code_wrap":       test_code_wrap();
      default:           check(0, {"unknown test ", test_name});
    endcase
    finish_run();
  end

  // watchdog
  initial begin
    #12ms;
    $display("BENCH ERROR watchdog: the run did not finish");
    errors++;
    finish_run();
  end

endmodule
