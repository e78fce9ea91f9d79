// Testbench arithmetic, written apart from the reference model.
package ddmc_tb_pkg;

  import ddmc_pkg::*;

  localparam int L = LAG_COLUMNS;
  localparam int BINS = 2 * L;
  localparam int MAP_WORDS = 4 + 16 * L;
  localparam real CHIP_Q22 = 4194304.0;
  localparam real CODE_PERIOD_CHIPS = 1023.0;
  localparam real SAMPLE_RATE_HZ = 16.368e6;

  // registers
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_PRN = 12'h008;
  localparam bit [11:0] REG_DELAY = 12'h00C;
  localparam bit [11:0] REG_DOPPLER = 12'h010;
  localparam bit [11:0] REG_IF = 12'h014;
  localparam bit [11:0] REG_CODE_RATE = 12'h018;
  localparam bit [11:0] REG_SCALE = 12'h01C;
  localparam bit [11:0] REG_INTEGRATION = 12'h020;
  localparam bit [11:0] REG_MARGIN = 12'h024;
  localparam bit [11:0] REG_IRQ_ENABLE = 12'h028;
  localparam bit [11:0] REG_IRQ_STATUS = 12'h02C;
  localparam bit [11:0] REG_STATUS = 12'h030;
  localparam bit [11:0] REG_PERIODS = 12'h034;
  localparam bit [11:0] REG_DROPS = 12'h038;
  localparam bit [11:0] REG_EPOCH = 12'h03C;
  localparam bit [11:0] REG_PEAK = 12'h040;
  localparam bit [11:0] REG_PEAK_SUM = 12'h044;
  localparam bit [11:0] REG_WINDOW = 12'h048;
  localparam bit [11:0] REG_PASS_CYCLES = 12'h04C;
  localparam bit [11:0] REG_BLOCK_CYCLES = 12'h050;
  localparam bit [11:0] REG_HANDOFF_CYCLES = 12'h054;

  typedef struct {
    bit [31:0] header [4];
    bit [31:0] power [8][BINS];
    bit        fine;
    int        period;
    longint    end_cycle;
  } map_record_t;

  typedef enum int {SOURCE_SIGNAL, SOURCE_ALTERNATE, SOURCE_CODE} source_t;

  // what the front end sends from an epoch on
  typedef struct {
    source_t source;
    int      count;
    int      prn [4];
    real     delay [4];
    real     hertz [4];
    real     amplitude [4];
  } scene_t;

  typedef struct {
    int     delay;
    int     doppler;
    bit     upper;
    longint sum;
  } pair_t;

  // C/A code chips (0 or 1) from the two shift registers
  function automatic void gold_code(input int prn, output bit chips [1023]);
    int  taps [32][2];
    bit  g1 [1:10];
    bit  g2 [1:10];
    bit  g1_in;
    bit  g2_in;
    taps = '{'{2, 6}, '{3, 7}, '{4, 8}, '{5, 9}, '{1, 9}, '{2, 10}, '{1, 8}, '{2, 9},
             '{3, 10}, '{2, 3}, '{3, 4}, '{5, 6}, '{6, 7}, '{7, 8}, '{8, 9}, '{9, 10},
             '{1, 4}, '{2, 5}, '{3, 6}, '{4, 7}, '{5, 8}, '{6, 9}, '{1, 3}, '{4, 6},
             '{5, 7}, '{6, 8}, '{7, 9}, '{8, 10}, '{1, 6}, '{2, 7}, '{3, 8}, '{4, 9}};
    for (int s = 1; s <= 10; s++) begin
      g1[s] = 1'b1;
      g2[s] = 1'b1;
    end
    for (int chip = 0; chip < 1023; chip++) begin
      chips[chip] = g1[10] ^ g2[taps[prn-1][0]] ^ g2[taps[prn-1][1]];
      g1_in = g1[3] ^ g1[10];
      g2_in = g2[2] ^ g2[3] ^ g2[6] ^ g2[8] ^ g2[9] ^ g2[10];
      for (int s = 10; s > 1; s--) begin
        g1[s] = g1[s-1];
        g2[s] = g2[s-1];
      end
      g1[1] = g1_in;
      g2[1] = g2_in;
    end
  endfunction

  // carrier increment for a frequency, 2^-32 cycle per sample
  function automatic bit [31:0] increment_of(real hertz);
    real cycles;
    cycles = hertz / SAMPLE_RATE_HZ * 4294967296.0;
    return 32'(longint'($floor(cycles + 0.5)));
  endfunction

  function automatic bit [31:0] phase_of_chips(real chips);
    real wrapped;
    wrapped = chips - CODE_PERIOD_CHIPS * $floor(chips / CODE_PERIOD_CHIPS);
    return 32'(longint'($floor(wrapped * CHIP_Q22 + 0.5)));
  endfunction

  // difference a - b of two code positions in chips, in (-511.5, 511.5]
  function automatic real chip_difference(real a, real b);
    real d;
    d = a - b;
    d = d - CODE_PERIOD_CHIPS * $floor(d / CODE_PERIOD_CHIPS);
    if (d > CODE_PERIOD_CHIPS / 2)
      d -= CODE_PERIOD_CHIPS;
    return d;
  endfunction

  // strongest pair of adjacent delay bins, lowest delay then Doppler on ties
  function automatic pair_t strongest_pair(map_record_t map);
    pair_t  best;
    longint sum;
    best.sum = -1;
    best.delay = 0;
    best.doppler = 0;
    best.upper = 0;
    for (int d = 0; d < BINS - 1; d++)
      for (int m = 0; m < 8; m++) begin
        sum = longint'(map.power[m][d]) + longint'(map.power[m][d+1]);
        if (sum > best.sum) begin
          best.sum = sum;
          best.delay = d;
          best.doppler = m;
          best.upper = map.power[m][d+1] > map.power[m][d];
        end
      end
    return best;
  endfunction

  function automatic void largest_bin(map_record_t map, output int delay, output int doppler,
                                      output bit [31:0] value);
    value = 0;
    delay = 0;
    doppler = 0;
    for (int m = 0; m < 8; m++)
      for (int j = 0; j < BINS; j++)
        if (map.power[m][j] > value) begin
          value = map.power[m][j];
          delay = j;
          doppler = m;
        end
  endfunction

endpackage
