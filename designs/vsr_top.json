{
  "top": "vsr_top",
  "files": [
    "rtl/vsr_pkg.sv",
    "rtl/vsr_control_pkg.sv",
    "rtl/vsr_async_fifo.sv",
    "rtl/vsr_boundary.sv",
    "rtl/vsr_cancel_queue.sv",
    "rtl/vsr_canceller.sv",
    "rtl/vsr_clock_gate.sv",
    "rtl/vsr_clock_mux.sv",
    "rtl/vsr_clock_reset.sv",
    "rtl/vsr_config.sv",
    "rtl/vsr_control.sv",
    "rtl/vsr_correlator.sv",
    "rtl/vsr_despreader.sv",
    "rtl/vsr_dispatch.sv",
    "rtl/vsr_entry_table.sv",
    "rtl/vsr_error_counters.sv",
    "rtl/vsr_expiry_scan.sv",
    "rtl/vsr_find_first.sv",
    "rtl/vsr_gold_code.sv",
    "rtl/vsr_interpolator.sv",
    "rtl/vsr_job_arbiter.sv",
    "rtl/vsr_job_control.sv",
    "rtl/vsr_link_egress.sv",
    "rtl/vsr_link_ingress.sv",
    "rtl/vsr_replica.sv",
    "rtl/vsr_replica_check.sv",
    "rtl/vsr_replica_code.sv",
    "rtl/vsr_replica_filter.sv",
    "rtl/vsr_replica_taps.sv",
    "rtl/vsr_reset_sync.sv",
    "rtl/vsr_rrc_rom.sv",
    "rtl/vsr_sample_writer.sv",
    "rtl/vsr_sram_bank.sv",
    "rtl/vsr_sram_encoded.sv",
    "rtl/vsr_sram_ring.sv",
    "rtl/vsr_sram_table.sv",
    "rtl/vsr_symbol_output.sv",
    "rtl/vsr_sync.sv",
    "rtl/vsr_top.sv",
    "rtl/vsr_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_smp",
      "period_ns": 32.552,
      "target_ns": 32.552
    },
    {
      "port": "clk_dec",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_scan",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_smp_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_dec_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vsr_tb",
    "files": [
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
      "tests/cases/random_start.hex",
      "tests/cases/dispatch_once.hex",
      "tests/cases/drop_stream.hex",
      "tests/cases/drop_race.hex",
      "tests/cases/core_release.hex",
      "tests/cases/cancel_order.hex",
      "tests/cases/cancel_free.hex",
      "tests/cases/ring_restart.hex",
      "tests/cases/core_generation.hex",
      "tests/cases/interpolator_limits.hex",
      "tests/cases/cancel_pairs.hex",
      "tests/cases/cancel_spread.hex"
    ],
    "seconds": 25,
    "plusargs": [
      "+test=workload",
      "+test=realtime",
      "+test=idle",
      "+test=random_start+reset_core+core_release+core_generation +minimum=core +verilator+rand+reset+2 +verilator+seed+5",
      "+test=random_start+reset_smp+ring_restart +minimum=smp +verilator+rand+reset+2 +verilator+seed+9",
      "+test=random_start+reset_dec+interpolator_limits+cancel_dec_reset +minimum=dec +verilator+rand+reset+2 +verilator+seed+14",
      "+test=random_start+reset_all +minimum=all +verilator+rand+reset+2 +verilator+seed+17",
      "+test=random_start+errors_table +verilator+rand+reset+2 +verilator+seed+19",
      "+test=random_start+errors_cancel+cancel_reread+cancel_order+cancel_spread +verilator+rand+reset+2 +verilator+seed+20",
      "+test=random_start+errors_link+drop_stream+cancel_free +verilator+rand+reset+2 +verilator+seed+21",
      "+test=random_start+cancels+dispatch_once+cancel_pairs +verilator+rand+reset+2 +verilator+seed+39",
      "+test=aging+drop_race"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/vsr_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "vsr_despreader"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/vsr_top.mk",
    "sdc": [
      "constraints/vsr_top.func.sdc"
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
