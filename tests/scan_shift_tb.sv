`timescale 1ns/1ps

// Scan shift through every chain of the routed netlist
module scan_shift_tb;

  localparam int CHAINS = 24;
  localparam time PERIOD = 40ns;

  logic              clk = 1'b0;
  logic              smp_clk = 1'b0;
  logic              ahb_hresetn = 1'b0;
  logic              smp_rst_n = 1'b0;
  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  wire               ahb_hreadyout;
  wire               ahb_hresp;
  wire  [31:0]       ahb_hrdata;
  wire               irq;
  wire               map_valid;
  wire  [31:0]       map_data;
  wire               map_last;

  // Both clocks come from the tester at 25 MHz, on the same edges.
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) smp_clk = ~smp_clk;

  ddmc dut (
    .clk           (clk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .smp_clk       (smp_clk),
    .smp_rst_n     (smp_rst_n),
    .smp_data      (2'd0),
    .nav_epoch     (1'b0),
    .map_valid     (map_valid),
    .map_ready     (1'b1),
    .map_data      (map_data),
    .map_last      (map_last),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int                length [CHAINS];
  int                longest;
  int                cycles;
  logic [CHAINS-1:0] pattern [];
  logic [CHAINS-1:0] observed [];
  int                failed_chains;

  // the delay at which a chain's output matches its input, or -1
  function automatic int matching_delay(int chain);
    for (int delay = 0; delay <= longest + 16; delay++) begin
      automatic int equal = 1;
      for (int cycle = delay; cycle < cycles && equal; cycle++) begin
        equal = (observed[cycle][chain] === pattern[cycle - delay][chain]);
      end
      if (equal) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    int seed;

    // chain lengths from the layout's chain report
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no length given for chain %0d", chain);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    if (!$value$plusargs("pattern_seed=%d", seed)) begin
      seed = 1;
    end

    // A run of twice the longest chain shows every chain's whole contents
    // once, after one flush.
    cycles = 2 * longest + 64;
    pattern = new[cycles];
    observed = new[cycles];
    void'($urandom(seed));
    for (int cycle = 0; cycle < cycles; cycle++) begin
      pattern[cycle] = CHAINS'({$urandom, $urandom});
    end

    // Both resets from the start, released after four cycles, so the
    // synchronizer stages outside the chains hold their released value.
    repeat (4) @(negedge clk);
    ahb_hresetn = 1'b1;
    smp_rst_n = 1'b1;
    repeat (8) @(negedge clk);
    scan_en = 1'b1;

    // shift: sample before each rising edge, then present the next bit
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      observed[cycle] = scan_out;
      scan_in = pattern[cycle];
    end

    // each output against its input, delayed by the chain's length
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int mismatches = 0;
      automatic int first = -1;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if (observed[cycle][chain] !== pattern[cycle - length[chain]][chain]) begin
          mismatches++;
          if (first < 0) begin
            first = cycle;
          end
        end
      end
      if (mismatches == 0) begin
        $display("PASS chain %2d: %4d flops, %0d bits out exactly as shifted in", chain, length[chain],
                 cycles - length[chain]);
      end else begin
        automatic int delay = matching_delay(chain);
        failed_chains++;
        $display("FAIL chain %2d: %4d flops, %0d of %0d bits differ, first at cycle %0d (%b for %b); %s",
                 chain, length[chain], mismatches, cycles - length[chain], first,
                 observed[first][chain], pattern[first - length[chain]][chain],
                 (delay < 0) ? "the output matches the input at no delay"
                             : $sformatf("the output matches the input delayed by %0d cycles", delay));
      end
    end

    if (failed_chains == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d cycles at 25 MHz", CHAINS, cycles);
    end else begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed_chains, CHAINS);
    end
    $finish;
  end

endmodule
