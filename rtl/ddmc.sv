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

  localparam int SAMPLE_RAMS = 2 * BUFFER_COUNT;

  // core reset pipeline
  logic [2:0]  core_reset_pipe;
  logic        core_rst_n;

  // settings and status
  logic        enable;
  logic [4:0]  prn;
  logic [31:0] delay;
  logic [31:0] doppler;
  logic [31:0] intermediate_frequency;
  logic [15:0] code_rate;
  logic [3:0]  scale_coarse;
  logic [3:0]  scale_fine;
  logic [4:0]  integration;
  logic        coarse_busy;
  logic        fine_busy;
  logic        coarse_table_refilling;
  logic        fine_table_refilling;
  logic [15:0] next_period;
  logic        period_accepted;
  logic        busy_bank_event;
  logic [15:0] coarse_pass_cycles;
  logic [15:0] fine_pass_cycles;
  logic [16:0] coarse_block_cycles;
  logic [16:0] fine_block_cycles;
  logic        handoff_figure_valid;
  logic [15:0] handoff_cycles;

  // sample domain to buffer manager
  logic [31:0] word_held;
  logic        word_toggle;
  logic        sample_reset_n;

  // buffer manager
  logic        ready_valid;
  logic [1:0]  ready_buffer;
  logic [3:0]  ready_offset;
  logic [2:0]  ready_fraction;
  logic        ready_pop;
  logic [2:0]  release_buffers;
  logic [SAMPLE_RAMS-1:0]      fill_write;
  logic [SAMPLE_RAMS-1:0][8:0] fill_address;
  logic [31:0] fill_data;
  logic        filling;
  logic        sample_in_reset;
  logic        overrun_event;
  logic        early_event;
  logic        sample_reset_event;
  logic        epoch_word_event;
  logic [3:0]  epoch_offset;
  logic [2:0]  epoch_fraction;

  // array starts and refills
  logic        coarse_start;
  logic [1:0]  coarse_start_buffer;
  logic [3:0]  coarse_start_offset;
  logic [2:0]  coarse_start_fraction;
  logic [18:0] coarse_start_code_rate;
  logic [31:0] coarse_start_delay;
  logic [31:0] coarse_start_carrier;
  logic        coarse_start_bank;
  logic        coarse_start_first;
  logic        coarse_start_last;
  logic [3:0]  coarse_start_shift;
  logic        coarse_refill;
  logic [4:0]  coarse_refill_prn;
  logic        fine_start;
  logic [1:0]  fine_start_buffer;
  logic [3:0]  fine_start_offset;
  logic [2:0]  fine_start_fraction;
  logic [18:0] fine_start_code_rate;
  logic [31:0] fine_start_delay;
  logic [31:0] fine_start_carrier;
  logic        fine_start_bank;
  logic        fine_start_first;
  logic        fine_start_last;
  logic [3:0]  fine_start_shift;
  logic        fine_refill;
  logic [4:0]  fine_refill_prn;

  // arrays
  logic        coarse_table_busy;
  logic        coarse_table_valid;
  logic [4:0]  coarse_table_prn;
  logic        coarse_read_enable;
  logic [9:0]  coarse_read_address;
  logic [1:0]  coarse_read_buffer;
  logic [31:0] coarse_read_data;
  logic        coarse_pass_start;
  logic        coarse_dump_valid;
  logic        coarse_dump_last;
  logic [1:0]  coarse_dump_pass;
  logic [1:0]  coarse_dump_row;
  logic [COLUMN_BITS-1:0]             coarse_dump_column;
  logic [COARSE_ACCUMULATOR_BITS-1:0] coarse_dump_i;
  logic [COARSE_ACCUMULATOR_BITS-1:0] coarse_dump_q;
  logic        fine_table_busy;
  logic        fine_table_valid;
  logic [4:0]  fine_table_prn;
  logic        fine_read_enable;
  logic [9:0]  fine_read_address;
  logic [1:0]  fine_read_buffer;
  logic [31:0] fine_read_data;
  logic        fine_pass_start;
  logic        fine_dump_valid;
  logic        fine_dump_last;
  logic [1:0]  fine_dump_pass;
  logic [1:0]  fine_dump_row;
  logic [COLUMN_BITS-1:0]           fine_dump_column;
  logic [FINE_ACCUMULATOR_BITS-1:0] fine_dump_i;
  logic [FINE_ACCUMULATOR_BITS-1:0] fine_dump_q;

  // power units
  logic        coarse_ram_bank;
  logic        coarse_ram_read_enable;
  logic [7:0]  coarse_ram_read_address;
  logic [31:0] coarse_ram_read_data;
  logic        coarse_ram_write_enable;
  logic [7:0]  coarse_ram_write_address;
  logic [31:0] coarse_ram_write_data;
  logic        coarse_write_valid;
  logic [2:0]  coarse_write_doppler;
  logic [4:0]  coarse_write_delay;
  logic [31:0] coarse_write_value;
  logic        coarse_pass_done;
  logic        coarse_block_done;
  logic        coarse_block_bank;
  logic        coarse_block_first;
  logic        coarse_map_done;
  logic        coarse_map_bank;
  logic        coarse_map_saturated;
  logic        fine_ram_bank;
  logic        fine_ram_read_enable;
  logic [7:0]  fine_ram_read_address;
  logic [31:0] fine_ram_read_data;
  logic        fine_ram_write_enable;
  logic [7:0]  fine_ram_write_address;
  logic [31:0] fine_ram_write_data;
  logic        fine_pass_done;
  logic        fine_block_done;
  logic        fine_map_done;
  logic        fine_map_bank;
  logic        fine_map_saturated;

  // tracker and window
  logic        result_valid;
  logic [4:0]  result_delay;
  logic [2:0]  result_doppler;
  logic        result_upper;
  logic [32:0] result_sum;
  logic [1:0][15:0] bank_period;
  logic [1:0][31:0] bank_delay;
  logic [1:0][31:0] bank_doppler;
  logic [1:0][31:0] bank_if;
  logic [1:0][4:0]  bank_integration;
  logic [1:0][31:0] window_centre;
  logic [1:0][31:0] fine_carrier;
  logic [1:0][31:0] fine_doppler;
  logic [1:0][4:0]  first_delay;
  logic [1:0][2:0]  first_doppler;
  logic [1:0]       first_upper;
  logic        window_ready;
  logic [4:0]  peak_delay;
  logic [2:0]  peak_doppler;
  logic        peak_upper;
  logic [31:0] peak_sum;
  logic [15:0] peak_count;
  logic [31:0] window_status;

  // map stream
  logic        stream_read_bank;
  logic        stream_coarse_read_enable;
  logic        stream_fine_read_enable;
  logic [7:0]  stream_read_address;
  logic [31:0] stream_coarse_read_data;
  logic [31:0] stream_fine_read_data;
  logic        map_sent;
  logic        bank_free;
  logic        free_bank;
  logic        stream_busy;

  // sample SRAMs
  logic [SAMPLE_RAMS-1:0]       coarse_read_hit;
  logic [SAMPLE_RAMS-1:0]       fine_read_hit;
  logic [SAMPLE_RAMS-1:0][31:0] sample_read_data;
  logic [2:0]  coarse_ram_index;
  logic [2:0]  fine_ram_index;
  logic [2:0]  coarse_index_wait;
  logic [2:0]  coarse_index_return;
  logic [2:0]  fine_index_wait;
  logic [2:0]  fine_index_return;

  // map SRAMs
  logic [1:0]       coarse_map_stream_read;
  logic [1:0]       fine_map_stream_read;
  logic [1:0][31:0] coarse_map_read_data;
  logic [1:0][31:0] fine_map_read_data;

  // The register file takes ahb_hresetn directly; the rest of the core is
  // released three cycles later, so the first accesses find their registers
  // ready while the datapath is still held.
  always_ff @(posedge clk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      core_reset_pipe <= 3'b000;
    end else begin
      core_reset_pipe <= {core_reset_pipe[1:0], 1'b1};
    end
  end

  assign core_rst_n = core_reset_pipe[2];

  // sample domain
  ddmc_ingest u_ingest (
    .smp_clk        (smp_clk),
    .smp_rst_n      (smp_rst_n),
    .smp_data       (smp_data),
    .word_held      (word_held),
    .word_toggle    (word_toggle),
    .sample_reset_n (sample_reset_n)
  );

  // buffers
  ddmc_buffer_manager u_buffer_manager (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .word_held          (word_held),
    .word_toggle        (word_toggle),
    .sample_reset_n     (sample_reset_n),
    .nav_epoch          (nav_epoch),
    .enable             (enable),
    .ready_valid        (ready_valid),
    .ready_buffer       (ready_buffer),
    .ready_offset       (ready_offset),
    .ready_fraction     (ready_fraction),
    .ready_pop          (ready_pop),
    .release_buffers    (release_buffers),
    .fill_write         (fill_write),
    .fill_address       (fill_address),
    .fill_data          (fill_data),
    .filling            (filling),
    .sample_in_reset    (sample_in_reset),
    .overrun_event      (overrun_event),
    .early_event        (early_event),
    .sample_reset_event (sample_reset_event),
    .epoch_word_event   (epoch_word_event),
    .epoch_offset       (epoch_offset),
    .epoch_fraction     (epoch_fraction)
  );

  // Every request goes to the SRAM of its buffer half, so port 0 serves
  // one requester a cycle: a buffer being filled is never read.
  assign coarse_ram_index = {coarse_read_buffer, coarse_read_address[9]};
  assign fine_ram_index = {fine_read_buffer, fine_read_address[9]};

  for (genvar k = 0; k < SAMPLE_RAMS; k++) begin : g_sample_ram
    logic       select;
    logic [8:0] address;

    assign coarse_read_hit[k] = coarse_read_enable & (coarse_ram_index == 3'(k));
    assign fine_read_hit[k] = fine_read_enable & (fine_ram_index == 3'(k));
    assign select = fill_write[k] | coarse_read_hit[k] | fine_read_hit[k];

    always_comb begin
      if (fill_write[k]) begin
        address = fill_address[k];
      end else if (coarse_read_hit[k]) begin
        address = coarse_read_address[8:0];
      end else begin
        address = fine_read_address[8:0];
      end
    end
  end

  ddmc_sample_ram u_sample_ram_0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .select       (g_sample_ram[0].select),
    .write_enable (fill_write[0]),
    .address      (g_sample_ram[0].address),
    .write_data   (fill_data),
    .read_data    (sample_read_data[0])
  );

  ddmc_sample_ram u_sample_ram_1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .select       (g_sample_ram[1].select),
    .write_enable (fill_write[1]),
    .address      (g_sample_ram[1].address),
    .write_data   (fill_data),
    .read_data    (sample_read_data[1])
  );

  ddmc_sample_ram u_sample_ram_2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .select       (g_sample_ram[2].select),
    .write_enable (fill_write[2]),
    .address      (g_sample_ram[2].address),
    .write_data   (fill_data),
    .read_data    (sample_read_data[2])
  );

  ddmc_sample_ram u_sample_ram_3 (
    .clk          (clk),
    .scan_en      (scan_en),
    .select       (g_sample_ram[3].select),
    .write_enable (fill_write[3]),
    .address      (g_sample_ram[3].address),
    .write_data   (fill_data),
    .read_data    (sample_read_data[3])
  );

  ddmc_sample_ram u_sample_ram_4 (
    .clk          (clk),
    .scan_en      (scan_en),
    .select       (g_sample_ram[4].select),
    .write_enable (fill_write[4]),
    .address      (g_sample_ram[4].address),
    .write_data   (fill_data),
    .read_data    (sample_read_data[4])
  );

  ddmc_sample_ram u_sample_ram_5 (
    .clk          (clk),
    .scan_en      (scan_en),
    .select       (g_sample_ram[5].select),
    .write_enable (fill_write[5]),
    .address      (g_sample_ram[5].address),
    .write_data   (fill_data),
    .read_data    (sample_read_data[5])
  );

  // read data two cycles after the request
  always_ff @(posedge clk) begin
    coarse_index_wait <= coarse_ram_index;
    coarse_index_return <= coarse_index_wait;
    fine_index_wait <= fine_ram_index;
    fine_index_return <= fine_index_wait;
  end

  // Indexes 6 and 7 never occur; they share the last SRAM's data.
  always_comb begin
    case (coarse_index_return)
      3'd0: coarse_read_data = sample_read_data[0];
      3'd1: coarse_read_data = sample_read_data[1];
      3'd2: coarse_read_data = sample_read_data[2];
      3'd3: coarse_read_data = sample_read_data[3];
      3'd4: coarse_read_data = sample_read_data[4];
      default: coarse_read_data = sample_read_data[5];
    endcase
  end

  always_comb begin
    case (fine_index_return)
      3'd0: fine_read_data = sample_read_data[0];
      3'd1: fine_read_data = sample_read_data[1];
      3'd2: fine_read_data = sample_read_data[2];
      3'd3: fine_read_data = sample_read_data[3];
      3'd4: fine_read_data = sample_read_data[4];
      default: fine_read_data = sample_read_data[5];
    endcase
  end

  // block and period control
  ddmc_sequencer u_sequencer (
    .clk                    (clk),
    .core_rst_n             (core_rst_n),
    .scan_en                (scan_en),
    .prn                    (prn),
    .delay                  (delay),
    .doppler                (doppler),
    .intermediate_frequency (intermediate_frequency),
    .code_rate              (code_rate),
    .scale_coarse           (scale_coarse),
    .scale_fine             (scale_fine),
    .integration            (integration),
    .ready_valid            (ready_valid),
    .ready_buffer           (ready_buffer),
    .ready_offset           (ready_offset),
    .ready_fraction         (ready_fraction),
    .ready_pop              (ready_pop),
    .release_buffers        (release_buffers),
    .coarse_start           (coarse_start),
    .coarse_start_buffer    (coarse_start_buffer),
    .coarse_start_offset    (coarse_start_offset),
    .coarse_start_fraction  (coarse_start_fraction),
    .coarse_start_code_rate (coarse_start_code_rate),
    .coarse_start_delay     (coarse_start_delay),
    .coarse_start_carrier   (coarse_start_carrier),
    .coarse_refill          (coarse_refill),
    .coarse_refill_prn      (coarse_refill_prn),
    .coarse_table_busy      (coarse_table_busy),
    .coarse_table_valid     (coarse_table_valid),
    .coarse_table_prn       (coarse_table_prn),
    .coarse_pass_start      (coarse_pass_start),
    .fine_start             (fine_start),
    .fine_start_buffer      (fine_start_buffer),
    .fine_start_offset      (fine_start_offset),
    .fine_start_fraction    (fine_start_fraction),
    .fine_start_code_rate   (fine_start_code_rate),
    .fine_start_delay       (fine_start_delay),
    .fine_start_carrier     (fine_start_carrier),
    .fine_refill            (fine_refill),
    .fine_refill_prn        (fine_refill_prn),
    .fine_table_busy        (fine_table_busy),
    .fine_table_valid       (fine_table_valid),
    .fine_table_prn         (fine_table_prn),
    .fine_pass_start        (fine_pass_start),
    .coarse_start_bank      (coarse_start_bank),
    .coarse_start_first     (coarse_start_first),
    .coarse_start_last      (coarse_start_last),
    .coarse_start_shift     (coarse_start_shift),
    .fine_start_bank        (fine_start_bank),
    .fine_start_first       (fine_start_first),
    .fine_start_last        (fine_start_last),
    .fine_start_shift       (fine_start_shift),
    .coarse_block_done      (coarse_block_done),
    .fine_block_done        (fine_block_done),
    .window_ready           (window_ready),
    .window_centre          (window_centre),
    .fine_carrier           (fine_carrier),
    .bank_free              (bank_free),
    .bank_free_bank         (free_bank),
    .bank_period            (bank_period),
    .bank_delay             (bank_delay),
    .bank_doppler           (bank_doppler),
    .bank_if                (bank_if),
    .bank_integration       (bank_integration),
    .coarse_busy            (coarse_busy),
    .fine_busy              (fine_busy),
    .coarse_table_refilling (coarse_table_refilling),
    .fine_table_refilling   (fine_table_refilling),
    .next_period            (next_period),
    .period_accepted        (period_accepted),
    .busy_bank_event        (busy_bank_event),
    .coarse_pass_cycles     (coarse_pass_cycles),
    .fine_pass_cycles       (fine_pass_cycles),
    .coarse_block_cycles    (coarse_block_cycles),
    .fine_block_cycles      (fine_block_cycles),
    .handoff_figure_valid   (handoff_figure_valid),
    .handoff_cycles         (handoff_cycles)
  );

  // Correlator arrays. Their busy outputs are left open because the
  // sequencer follows each block from its start to its last map write.
  ddmc_coarse_array u_coarse_array (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .start           (coarse_start),
    .start_buffer    (coarse_start_buffer),
    .start_offset    (coarse_start_offset),
    .start_fraction  (coarse_start_fraction),
    .start_code_rate (coarse_start_code_rate),
    .start_delay     (coarse_start_delay),
    .start_carrier   (coarse_start_carrier),
    .refill          (coarse_refill),
    .refill_prn      (coarse_refill_prn),
    .busy            (),
    .table_busy      (coarse_table_busy),
    .table_valid     (coarse_table_valid),
    .table_prn       (coarse_table_prn),
    .read_enable     (coarse_read_enable),
    .read_address    (coarse_read_address),
    .read_buffer     (coarse_read_buffer),
    .read_data       (coarse_read_data),
    .pass_start      (coarse_pass_start),
    .dump_valid      (coarse_dump_valid),
    .dump_last       (coarse_dump_last),
    .dump_pass       (coarse_dump_pass),
    .dump_row        (coarse_dump_row),
    .dump_column     (coarse_dump_column),
    .dump_i          (coarse_dump_i),
    .dump_q          (coarse_dump_q)
  );

  ddmc_fine_array u_fine_array (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .start           (fine_start),
    .start_buffer    (fine_start_buffer),
    .start_offset    (fine_start_offset),
    .start_fraction  (fine_start_fraction),
    .start_code_rate (fine_start_code_rate),
    .start_delay     (fine_start_delay),
    .start_carrier   (fine_start_carrier),
    .refill          (fine_refill),
    .refill_prn      (fine_refill_prn),
    .busy            (),
    .table_busy      (fine_table_busy),
    .table_valid     (fine_table_valid),
    .table_prn       (fine_table_prn),
    .read_enable     (fine_read_enable),
    .read_address    (fine_read_address),
    .read_buffer     (fine_read_buffer),
    .read_data       (fine_read_data),
    .pass_start      (fine_pass_start),
    .dump_valid      (fine_dump_valid),
    .dump_last       (fine_dump_last),
    .dump_pass       (fine_dump_pass),
    .dump_row        (fine_dump_row),
    .dump_column     (fine_dump_column),
    .dump_i          (fine_dump_i),
    .dump_q          (fine_dump_q)
  );

  // power units
  ddmc_power_unit #(
    .WIDTH (COARSE_ACCUMULATOR_BITS)
  ) u_coarse_power (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .array_start       (coarse_start),
    .start_bank        (coarse_start_bank),
    .start_first       (coarse_start_first),
    .start_last        (coarse_start_last),
    .start_shift       (coarse_start_shift),
    .dump_valid        (coarse_dump_valid),
    .dump_last         (coarse_dump_last),
    .dump_pass         (coarse_dump_pass),
    .dump_row          (coarse_dump_row),
    .dump_column       (coarse_dump_column),
    .dump_i            (coarse_dump_i),
    .dump_q            (coarse_dump_q),
    .ram_bank          (coarse_ram_bank),
    .ram_read_enable   (coarse_ram_read_enable),
    .ram_read_address  (coarse_ram_read_address),
    .ram_read_data     (coarse_ram_read_data),
    .ram_write_enable  (coarse_ram_write_enable),
    .ram_write_address (coarse_ram_write_address),
    .ram_write_data    (coarse_ram_write_data),
    .write_valid       (coarse_write_valid),
    .write_doppler     (coarse_write_doppler),
    .write_delay       (coarse_write_delay),
    .write_value       (coarse_write_value),
    .pass_done         (coarse_pass_done),
    .block_done        (coarse_block_done),
    .block_bank        (coarse_block_bank),
    .block_first       (coarse_block_first),
    .map_done          (coarse_map_done),
    .map_bank          (coarse_map_bank),
    .map_saturated     (coarse_map_saturated)
  );

  // The fine map's writes need no tracker, so its write report is left open.
  ddmc_power_unit #(
    .WIDTH (FINE_ACCUMULATOR_BITS)
  ) u_fine_power (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .array_start       (fine_start),
    .start_bank        (fine_start_bank),
    .start_first       (fine_start_first),
    .start_last        (fine_start_last),
    .start_shift       (fine_start_shift),
    .dump_valid        (fine_dump_valid),
    .dump_last         (fine_dump_last),
    .dump_pass         (fine_dump_pass),
    .dump_row          (fine_dump_row),
    .dump_column       (fine_dump_column),
    .dump_i            (fine_dump_i),
    .dump_q            (fine_dump_q),
    .ram_bank          (fine_ram_bank),
    .ram_read_enable   (fine_ram_read_enable),
    .ram_read_address  (fine_ram_read_address),
    .ram_read_data     (fine_ram_read_data),
    .ram_write_enable  (fine_ram_write_enable),
    .ram_write_address (fine_ram_write_address),
    .ram_write_data    (fine_ram_write_data),
    .write_valid       (),
    .write_doppler     (),
    .write_delay       (),
    .write_value       (),
    .pass_done         (fine_pass_done),
    .block_done        (fine_block_done),
    .block_bank        (),
    .block_first       (),
    .map_done          (fine_map_done),
    .map_bank          (fine_map_bank),
    .map_saturated     (fine_map_saturated)
  );

  // map pairs: the power unit uses the active bank, the stream the idle one
  assign coarse_map_stream_read[0] = stream_coarse_read_enable & ~stream_read_bank;
  assign coarse_map_stream_read[1] = stream_coarse_read_enable & stream_read_bank;
  assign fine_map_stream_read[0] = stream_fine_read_enable & ~stream_read_bank;
  assign fine_map_stream_read[1] = stream_fine_read_enable & stream_read_bank;

  ddmc_map_ram u_coarse_map_0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (coarse_ram_write_enable & ~coarse_ram_bank),
    .write_address (coarse_ram_write_address),
    .write_data    (coarse_ram_write_data),
    .read_enable   ((coarse_ram_read_enable & ~coarse_ram_bank) | coarse_map_stream_read[0]),
    .read_address  (coarse_map_stream_read[0] ? stream_read_address : coarse_ram_read_address),
    .read_data     (coarse_map_read_data[0])
  );

  ddmc_map_ram u_coarse_map_1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (coarse_ram_write_enable & coarse_ram_bank),
    .write_address (coarse_ram_write_address),
    .write_data    (coarse_ram_write_data),
    .read_enable   ((coarse_ram_read_enable & coarse_ram_bank) | coarse_map_stream_read[1]),
    .read_address  (coarse_map_stream_read[1] ? stream_read_address : coarse_ram_read_address),
    .read_data     (coarse_map_read_data[1])
  );

  ddmc_map_ram u_fine_map_0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (fine_ram_write_enable & ~fine_ram_bank),
    .write_address (fine_ram_write_address),
    .write_data    (fine_ram_write_data),
    .read_enable   ((fine_ram_read_enable & ~fine_ram_bank) | fine_map_stream_read[0]),
    .read_address  (fine_map_stream_read[0] ? stream_read_address : fine_ram_read_address),
    .read_data     (fine_map_read_data[0])
  );

  ddmc_map_ram u_fine_map_1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (fine_ram_write_enable & fine_ram_bank),
    .write_address (fine_ram_write_address),
    .write_data    (fine_ram_write_data),
    .read_enable   ((fine_ram_read_enable & fine_ram_bank) | fine_map_stream_read[1]),
    .read_address  (fine_map_stream_read[1] ? stream_read_address : fine_ram_read_address),
    .read_data     (fine_map_read_data[1])
  );

  // Both requesters keep their bank for a whole block or map, so the bank
  // of the request still selects its data two cycles later.
  assign coarse_ram_read_data = coarse_map_read_data[coarse_ram_bank];
  assign fine_ram_read_data = fine_map_read_data[fine_ram_bank];
  assign stream_coarse_read_data = coarse_map_read_data[stream_read_bank];
  assign stream_fine_read_data = fine_map_read_data[stream_read_bank];

  // peak tracker and window
  ddmc_peak_tracker u_peak_tracker (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .write_valid    (coarse_write_valid),
    .write_doppler  (coarse_write_doppler),
    .write_delay    (coarse_write_delay),
    .write_value    (coarse_write_value),
    .result_valid   (result_valid),
    .result_delay   (result_delay),
    .result_doppler (result_doppler),
    .result_upper   (result_upper),
    .result_sum     (result_sum)
  );

  ddmc_window u_window (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .block_done     (coarse_block_done),
    .block_first    (coarse_block_first),
    .block_bank     (coarse_block_bank),
    .result_valid   (result_valid),
    .result_delay   (result_delay),
    .result_doppler (result_doppler),
    .result_upper   (result_upper),
    .result_sum     (result_sum),
    .bank_delay     (bank_delay),
    .bank_if        (bank_if),
    .bank_doppler   (bank_doppler),
    .window_centre  (window_centre),
    .fine_carrier   (fine_carrier),
    .fine_doppler   (fine_doppler),
    .first_delay    (first_delay),
    .first_doppler  (first_doppler),
    .first_upper    (first_upper),
    .window_ready   (window_ready),
    .window_bank    (),
    .peak_delay     (peak_delay),
    .peak_doppler   (peak_doppler),
    .peak_upper     (peak_upper),
    .peak_sum       (peak_sum),
    .peak_count     (peak_count),
    .window_status  (window_status)
  );

  // map stream
  ddmc_map_stream u_map_stream (
    .clk                  (clk),
    .core_rst_n           (core_rst_n),
    .scan_en              (scan_en),
    .coarse_map_done      (coarse_map_done),
    .coarse_map_bank      (coarse_map_bank),
    .coarse_map_saturated (coarse_map_saturated),
    .fine_map_done        (fine_map_done),
    .fine_map_bank        (fine_map_bank),
    .fine_map_saturated   (fine_map_saturated),
    .bank_period          (bank_period),
    .bank_delay           (bank_delay),
    .bank_doppler         (bank_doppler),
    .bank_integration     (bank_integration),
    .window_centre        (window_centre),
    .fine_doppler         (fine_doppler),
    .first_delay          (first_delay),
    .first_doppler        (first_doppler),
    .first_upper          (first_upper),
    .read_bank            (stream_read_bank),
    .coarse_read_enable   (stream_coarse_read_enable),
    .fine_read_enable     (stream_fine_read_enable),
    .read_address         (stream_read_address),
    .coarse_read_data     (stream_coarse_read_data),
    .fine_read_data       (stream_fine_read_data),
    .map_valid            (map_valid),
    .map_ready            (map_ready),
    .map_data             (map_data),
    .map_last             (map_last),
    .map_sent             (map_sent),
    .map_sent_fine        (),
    .map_sent_bank        (),
    .bank_free            (bank_free),
    .free_bank            (free_bank),
    .busy                 (stream_busy)
  );

  // register file
  ddmc_regfile u_regfile (
    .clk                    (clk),
    .ahb_hresetn            (ahb_hresetn),
    .scan_en                (scan_en),
    .ahb_hsel               (ahb_hsel),
    .ahb_haddr              (ahb_haddr),
    .ahb_htrans             (ahb_htrans),
    .ahb_hwrite             (ahb_hwrite),
    .ahb_hsize              (ahb_hsize),
    .ahb_hwdata             (ahb_hwdata),
    .ahb_hready             (ahb_hready),
    .ahb_hreadyout          (ahb_hreadyout),
    .ahb_hresp              (ahb_hresp),
    .ahb_hrdata             (ahb_hrdata),
    .irq                    (irq),
    .enable                 (enable),
    .prn                    (prn),
    .delay                  (delay),
    .doppler                (doppler),
    .intermediate_frequency (intermediate_frequency),
    .code_rate              (code_rate),
    .scale_coarse           (scale_coarse),
    .scale_fine             (scale_fine),
    .integration            (integration),
    .filling                (filling),
    .coarse_busy            (coarse_busy),
    .fine_busy              (fine_busy),
    .stream_busy            (stream_busy),
    .sample_in_reset        (sample_in_reset),
    .coarse_table_busy      (coarse_table_refilling),
    .fine_table_busy        (fine_table_refilling),
    .next_period            (next_period),
    .period_accepted        (period_accepted),
    .busy_bank_event        (busy_bank_event),
    .overrun_event          (overrun_event),
    .early_event            (early_event),
    .sample_reset_event     (sample_reset_event),
    .epoch_word_event       (epoch_word_event),
    .epoch_offset           (epoch_offset),
    .epoch_fraction         (epoch_fraction),
    .map_sent_event         (map_sent),
    .coarse_map_done        (coarse_map_done),
    .coarse_map_saturated   (coarse_map_saturated),
    .fine_map_done          (fine_map_done),
    .fine_map_saturated     (fine_map_saturated),
    .peak_delay             (peak_delay),
    .peak_doppler           (peak_doppler),
    .peak_upper             (peak_upper),
    .peak_sum               (peak_sum),
    .peak_count             (peak_count),
    .window_status          (window_status),
    .coarse_pass_done       (coarse_pass_done),
    .coarse_block_done      (coarse_block_done),
    .fine_pass_done         (fine_pass_done),
    .fine_block_done        (fine_block_done),
    .coarse_pass_figure     (coarse_pass_cycles),
    .fine_pass_figure       (fine_pass_cycles),
    .coarse_block_figure    (coarse_block_cycles),
    .fine_block_figure      (fine_block_cycles),
    .handoff_figure_valid   (handoff_figure_valid),
    .handoff_figure         (handoff_cycles)
  );

  // Scan chains are stitched in the layout; until then they stay open.
  assign scan_out = '0;

endmodule
