`timescale 1ns/1ps

// Four-state reset check: from all-X, every control output is known after reset
module reset_check_tb;

  localparam real CLOCK_NS = 9.434;
  localparam real SAMPLE_CLOCK_NS = 61.095;

  logic        clk = 1'b0;
  logic        smp_clk = 1'b0;
  logic        ahb_hresetn = 1'bx;
  logic        smp_rst_n = 1'bx;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic [1:0]  smp_data = '0;
  logic        nav_epoch = 1'b0;
  logic        map_ready = 1'b1;

  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;
  wire         irq;
  wire         map_valid;
  wire  [31:0] map_data;
  wire         map_last;
  wire  [23:0] scan_out;

  // The sample clock starts a third of a core period late and runs free.
  always #(CLOCK_NS / 2) clk = ~clk;
  initial begin
    #(CLOCK_NS / 3);
    forever #(SAMPLE_CLOCK_NS / 2) smp_clk = ~smp_clk;
  end

  ddmc dut (
    .clk           (clk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .smp_clk       (smp_clk),
    .smp_rst_n     (smp_rst_n),
    .smp_data      (smp_data),
    .nav_epoch     (nav_epoch),
    .map_valid     (map_valid),
    .map_ready     (map_ready),
    .map_data      (map_data),
    .map_last      (map_last),
    .scan_en       (1'b0),
    .scan_in       (24'd0),
    .scan_out      (scan_out)
  );

  // control outputs, checked in the middle of every cycle from the first release on
  bit checking = 1'b0;
  int checked_cycles = 0;
  int unknown_cycles = 0;

  always @(negedge clk) begin
    if (checking) begin
      checked_cycles++;
      if ($isunknown({ahb_hreadyout, ahb_hresp, ahb_hrdata, irq, map_valid, map_data, map_last})) begin
        unknown_cycles++;
        if (unknown_cycles <= 10) begin
          $display("unknown at %0t: hreadyout %b hresp %b hrdata %h irq %b map_valid %b map_data %h map_last %b",
                   $time, ahb_hreadyout, ahb_hresp, ahb_hrdata, irq, map_valid, map_data, map_last);
        end
      end
    end
  end

  // samples on every sample clock edge
  always @(posedge smp_clk) begin
    smp_data <= 2'($urandom);
  end

  // AHB-Lite master, its outputs set by nonblocking assignment at the rising edge
  task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b1;
    ahb_haddr <= address;
    @(posedge clk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    ahb_hwdata <= data;
    @(posedge clk);
    while (ahb_hreadyout !== 1'b1) @(posedge clk);
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [31:0] data);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b0;
    ahb_haddr <= address;
    @(posedge clk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    @(posedge clk);
    while (ahb_hreadyout !== 1'b1) @(posedge clk);
    data = ahb_hrdata;
  endtask

  // Release of the core reset in step with clk, after two rising edges
  task automatic core_reset();
    @(negedge clk);
    ahb_hresetn = 1'b0;
    repeat (2) @(posedge clk);
    ahb_hresetn <= 1'b1;
  endtask

  // The sample reset is released after two sample clock edges, with no
  // relation to clk.
  task automatic sample_reset();
    #(SAMPLE_CLOCK_NS / 5);
    smp_rst_n = 1'b0;
    repeat (2) @(posedge smp_clk);
    #(SAMPLE_CLOCK_NS / 7);
    smp_rst_n = 1'b1;
  endtask

  // the specified values in the first cycle after a core reset
  task automatic check_reset_values(string when);
    @(negedge clk);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== 32'd0 || irq !== 1'b0
        || map_valid !== 1'b0 || map_data !== 32'd0 || map_last !== 1'b0) begin
      $error("%s: outputs after reset are hreadyout %b hresp %b hrdata %h irq %b map_valid %b map_data %h map_last %b",
             when, ahb_hreadyout, ahb_hresp, ahb_hrdata, irq, map_valid, map_data, map_last);
    end
  endtask

  // traffic: settings, interrupt enables, reads, epochs
  task automatic traffic(int cycles);
    logic [31:0] data;
    bus_write(12'h028, 32'h0000_001F);
    bus_write(12'h008, 32'd6);
    bus_write(12'h00C, 32'h0123_4567);
    bus_write(12'h020, 32'd2);
    bus_write(12'h004, 32'h0000_0001);
    bus_read(12'h000, data);
    if (data[31:16] !== 16'hDD3C) begin
      $error("ID reads %h", data);
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      case (cycle % 40)
        0: bus_read(12'h030, data);
        10: bus_read(12'h02C, data);
        20: bus_write(12'h02C, 32'h0000_001F);
        30: bus_read(12'h038, data);
        default: @(posedge clk);
      endcase
      nav_epoch <= (cycle % 97 == 50);
    end
    nav_epoch <= 1'b0;
  endtask

  initial begin
    // Both resets from all-X, each at its minimum length; a write's
    // address phase comes in the first cycle after the core reset.
    #1;
    fork
      sample_reset();
      begin
        ahb_hresetn = 1'b0;
        repeat (2) @(posedge clk);
        ahb_hresetn <= 1'b1;
        checking = 1'b1;
        fork
          check_reset_values("start");
          traffic(300);
        join
      end
    join

    // each reset alone and both together, in mid-traffic
    fork
      sample_reset();
      traffic(120);
    join
    fork
      begin
        core_reset();
        check_reset_values("core reset alone");
      end
      traffic(120);
    join
    fork
      begin
        core_reset();
        check_reset_values("both resets");
      end
      sample_reset();
      traffic(120);
    join

    if (unknown_cycles == 0) begin
      $display("RESET CHECK PASS: %0d cycles after reset, no control output unknown", checked_cycles);
    end else begin
      $error("RESET CHECK FAIL: a control output is unknown in %0d of %0d cycles", unknown_cycles, checked_cycles);
    end
    $finish;
  end

endmodule
