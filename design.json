{
  "top": "ulmod",
  "files": [
    "rtl/ulmod_pkg.sv",
    "rtl/common/ulmod_clock_gate.sv",
    "rtl/common/ulmod_ifft_buf.sv",
    "rtl/common/ulmod_reset_stage.sv",
    "rtl/common/ulmod_reset_sync.sv",
    "rtl/common/ulmod_sram_1024x32.sv",
    "rtl/common/ulmod_sram_1024x64.sv",
    "rtl/common/ulmod_sram_512x64.sv",
    "rtl/common/ulmod_sync.sv",
    "rtl/sched/ulmod_sched.sv",
    "rtl/sched/ulmod_sched_active.sv",
    "rtl/sched/ulmod_sched_config.sv",
    "rtl/sched/ulmod_sched_desc.sv",
    "rtl/sched/ulmod_sched_errors.sv",
    "rtl/sched/ulmod_sched_input.sv",
    "rtl/sched/ulmod_sched_parser.sv",
    "rtl/sched/ulmod_sched_timing.sv",
    "rtl/sched/ulmod_sched_twiddle.sv",
    "rtl/precoder/ulmod_carry_save_tree.sv",
    "rtl/precoder/ulmod_precoder.sv",
    "rtl/precoder/ulmod_precoder_booth.sv",
    "rtl/precoder/ulmod_precoder_butterfly.sv",
    "rtl/precoder/ulmod_precoder_constant.sv",
    "rtl/precoder/ulmod_precoder_fetch.sv",
    "rtl/precoder/ulmod_precoder_multiplier.sv",
    "rtl/precoder/ulmod_precoder_twiddle.sv",
    "rtl/precoder/ulmod_precoder_writer.sv",
    "rtl/precoder/ulmod_range_det.sv",
    "rtl/mapper/ulmod_map_align.sv",
    "rtl/mapper/ulmod_map_divider.sv",
    "rtl/mapper/ulmod_map_gold.sv",
    "rtl/mapper/ulmod_map_hopping.sv",
    "rtl/mapper/ulmod_map_pass.sv",
    "rtl/mapper/ulmod_map_phase.sv",
    "rtl/mapper/ulmod_map_prime_gap.sv",
    "rtl/mapper/ulmod_map_rsgen.sv",
    "rtl/mapper/ulmod_map_short12.sv",
    "rtl/mapper/ulmod_map_short24.sv",
    "rtl/mapper/ulmod_map_sincos.sv",
    "rtl/mapper/ulmod_map_sincos_table.sv",
    "rtl/mapper/ulmod_map_srs_position.sv",
    "rtl/mapper/ulmod_map_zc_setup.sv",
    "rtl/mapper/ulmod_mapper.sv",
    "rtl/ifft/ulmod_ifft.sv",
    "rtl/ifft/ulmod_ifft_booth.sv",
    "rtl/ifft/ulmod_ifft_butterfly.sv",
    "rtl/ifft/ulmod_ifft_compressor.sv",
    "rtl/ifft/ulmod_ifft_multiplier.sv",
    "rtl/ifft/ulmod_ifft_twiddle.sv",
    "rtl/txout/ulmod_fifo.sv",
    "rtl/txout/ulmod_tx_multiplier.sv",
    "rtl/txout/ulmod_tx_phasor.sv",
    "rtl/txout/ulmod_tx_rotator.sv",
    "rtl/txout/ulmod_tx_sequencer.sv",
    "rtl/txout/ulmod_txout.sv",
    "rtl/ulmod.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 9.3,
      "target_ns": 9.3
    },
    {
      "port": "clk_sample",
      "period_ns": 32.55,
      "target_ns": 32.55
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_sample_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ulmod_tb",
    "files": [
      "tb/ulmod_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sizes",
      "+test=strobe_shift",
      "+test=strobe_flush",
      "+test=data_errors",
      "+test=shorten",
      "+test=pending",
      "+test=twiddle_pause",
      "+test=reset_core",
      "+test=reset_sample",
      "+test=reset_both"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ulmod.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ulmod_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sample",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}