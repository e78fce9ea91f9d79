{
  "top": "ddmc",
  "files": [
    "rtl/ddmc_pkg.sv",
    "rtl/ddmc.sv",
    "rtl/ddmc_block_reader.sv",
    "rtl/ddmc_buffer_manager.sv",
    "rtl/ddmc_carrier_nco.sv",
    "rtl/ddmc_clock_gate.sv",
    "rtl/ddmc_coarse_array.sv",
    "rtl/ddmc_coarse_cell.sv",
    "rtl/ddmc_code_table.sv",
    "rtl/ddmc_farrow.sv",
    "rtl/ddmc_fine_array.sv",
    "rtl/ddmc_fine_cell.sv",
    "rtl/ddmc_ingest.sv",
    "rtl/ddmc_map_ram.sv",
    "rtl/ddmc_map_stream.sv",
    "rtl/ddmc_peak_tracker.sv",
    "rtl/ddmc_power_unit.sv",
    "rtl/ddmc_regfile.sv",
    "rtl/ddmc_reset_sync.sv",
    "rtl/ddmc_revision.sv",
    "rtl/ddmc_sample_ram.sv",
    "rtl/ddmc_sequencer.sv",
    "rtl/ddmc_sync_bit.sv",
    "rtl/ddmc_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.4339,
      "target_ns": 9.4339
    },
    {
      "port": "smp_clk",
      "period_ns": 61.0948,
      "target_ns": 61.0948
    }
  ],
  "reset": {
    "port": "ahb_hresetn",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "smp_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ddmc_tb",
    "files": [
      "model/ddmc_model.sv",
      "tb/ddmc_tb_pkg.sv",
      "tb/ddmc_frontend.sv",
      "tb/ddmc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 25,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=window +seed=2",
      "+test=tracker +seed=3",
      "+test=settings +seed=4",
      "+test=stall +seed=5",
      "+test=saturation +seed=6",
      "+test=reset_core +seed=7",
      "+test=reset_sample +seed=8",
      "+test=reset_both +seed=9"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ddmc_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ddmc_func.sdc",
      "constraints/ddmc_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
