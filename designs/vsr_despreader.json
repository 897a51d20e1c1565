{
  "top": "vsr_despreader",
  "files": [
    "rtl/vsr_pkg.sv",
    "rtl/vsr_clock_gate.sv",
    "rtl/vsr_correlator.sv",
    "rtl/vsr_despreader.sv",
    "rtl/vsr_gold_code.sv",
    "rtl/vsr_interpolator.sv",
    "rtl/vsr_job_control.sv",
    "rtl/vsr_replica.sv",
    "rtl/vsr_replica_check.sv",
    "rtl/vsr_replica_code.sv",
    "rtl/vsr_replica_filter.sv",
    "rtl/vsr_replica_taps.sv",
    "rtl/vsr_rrc_rom.sv",
    "rtl/vsr_sram_encoded.sv",
    "rtl/vsr_sram_ring.sv",
    "rtl/vsr_symbol_output.sv",
    "rtl/vsr_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_dec",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_dec_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vsr_tb",
    "files": [
      "rtl/vsr_control_pkg.sv",
      "rtl/vsr_async_fifo.sv",
      "rtl/vsr_boundary.sv",
      "rtl/vsr_cancel_queue.sv",
      "rtl/vsr_canceller.sv",
      "rtl/vsr_clock_mux.sv",
      "rtl/vsr_clock_reset.sv",
      "rtl/vsr_config.sv",
      "rtl/vsr_control.sv",
      "rtl/vsr_dispatch.sv",
      "rtl/vsr_entry_table.sv",
      "rtl/vsr_error_counters.sv",
      "rtl/vsr_expiry_scan.sv",
      "rtl/vsr_find_first.sv",
      "rtl/vsr_job_arbiter.sv",
      "rtl/vsr_link_egress.sv",
      "rtl/vsr_link_ingress.sv",
      "rtl/vsr_reset_sync.sv",
      "rtl/vsr_sample_writer.sv",
      "rtl/vsr_sram_bank.sv",
      "rtl/vsr_sram_table.sv",
      "rtl/vsr_top.sv",
      "rtl/vsr_window.sv",
      "tb/vsr_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/errors_cancel.hex",
      "tests/cases/errors_link.hex",
      "tests/cases/errors_table.hex",
      "tests/cases/idle.hex",
      "tests/cases/realtime.hex",
      "tests/cases/resets.hex",
      "tests/cases/workload.hex",
      "tests/cases/cancels.hex",
      "tests/cases/aging.hex",
      "tests/cases/cancel_free.hex",
      "tests/cases/interpolator_limits.hex"
    ],
    "seconds": 20,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=realtime",
      "+test=idle",
      "+test=reset_core",
      "+test=reset_smp",
      "+test=reset_dec+interpolator_limits+cancel_dec_reset",
      "+test=reset_all",
      "+test=errors_table",
      "+test=errors_cancel",
      "+test=errors_link",
      "+test=cancels",
      "+test=aging"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/vsr_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/vsr_despreader.mk",
    "sdc": [
      "constraints/vsr_despreader.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sf256_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
