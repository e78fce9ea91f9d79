module ddmc
  import ddmc_pkg::*;
(
  // core clock and AHB-Lite slave
  input  logic                   clk,
  input  logic                   ahb_hresetn,
  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,
  output logic [31:0]            ahb_hrdata,
  output logic                   irq,

  // samples from the front end
  input  logic                   smp_clk,
  input  logic                   smp_rst_n,
  input  logic [1:0]             smp_data,

  // code epoch from the navigation tracker
  input  logic                   nav_epoch,

  // map stream to the payload formatter
  output logic                   map_valid,
  input  logic                   map_ready,
  output logic [31:0]            map_data,
  output logic                   map_last,

  // scan
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

endmodule
