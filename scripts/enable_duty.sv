// Enable duty of every clock gate, bound into the design for a bench run

// cycles of the gate's own clock, and those with the enable high
module ddmc_enable_duty (
  input logic clk,
  input logic enable
);

  longint unsigned cycles = 0;
  longint unsigned on = 0;

  // The latch takes the enable before the edge, which is the value that
  // this process reads at the edge.
  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (enable === 1'b1) begin
      on <= on + 1;
    end
  end

  final begin
    $display("DUTY %m %0d %0d", on, cycles);
  end

endmodule

// cycles of the core clock
module ddmc_core_cycles (
  input logic clk
);

  longint unsigned cycles = 0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
  end

  final begin
    $display("DUTY_CORE %m %0d", cycles);
  end

endmodule

bind ddmc_clock_gate ddmc_enable_duty u_enable_duty (
  .clk    (clk),
  .enable (enable)
);

bind ddmc ddmc_core_cycles u_core_cycles (
  .clk (clk)
);
