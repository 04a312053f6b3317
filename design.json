{
  "top": "ssbd",
  "files": [
    "rtl/ssbd_pkg.sv",
    "rtl/lib/ssbd_icg.sv",
    "rtl/lib/ssbd_rf_128x64.sv",
    "rtl/lib/ssbd_rf_32x46.sv",
    "rtl/lib/ssbd_rf_64x64.sv",
    "rtl/lib/ssbd_sp_128x64.sv",
    "rtl/lib/ssbd_sync.sv",
    "rtl/ssbd_capture.sv",
    "rtl/ssbd_capture_pointer.sv",
    "rtl/ssbd_capture_read.sv",
    "rtl/ssbd_capture_rotator.sv",
    "rtl/ssbd_capture_sine.sv",
    "rtl/ssbd_capture_write.sv",
    "rtl/ssbd_chest.sv",
    "rtl/ssbd_chest_cmul.sv",
    "rtl/ssbd_chest_cordic.sv",
    "rtl/ssbd_chest_estimate.sv",
    "rtl/ssbd_chest_pss.sv",
    "rtl/ssbd_combiner.sv",
    "rtl/ssbd_combiner_cordic.sv",
    "rtl/ssbd_combiner_phasor.sv",
    "rtl/ssbd_combiner_rotate.sv",
    "rtl/ssbd_combiner_tracker.sv",
    "rtl/ssbd_ctrl.sv",
    "rtl/ssbd_ctrl_candidates.sv",
    "rtl/ssbd_ctrl_results.sv",
    "rtl/ssbd_ctrl_sequencer.sv",
    "rtl/ssbd_dmrs.sv",
    "rtl/ssbd_dmrs_advance.sv",
    "rtl/ssbd_dmrs_correlator.sv",
    "rtl/ssbd_dmrs_power.sv",
    "rtl/ssbd_fft.sv",
    "rtl/ssbd_fft_butterfly.sv",
    "rtl/ssbd_fft_cosine.sv",
    "rtl/ssbd_fft_delay.sv",
    "rtl/ssbd_fft_rotate.sv",
    "rtl/ssbd_fft_twiddle.sv",
    "rtl/ssbd_sss.sv",
    "rtl/ssbd_sss_butterfly.sv",
    "rtl/ssbd_sss_group.sv",
    "rtl/ssbd_sss_order.sv",
    "rtl/ssbd_sss_square.sv",
    "rtl/ssbd_sss_stage_flop.sv",
    "rtl/ssbd_sss_stage_ram.sv",
    "rtl/ssbd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fe_clk",
      "period_ns": 4.069,
      "target_ns": 4.069
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "fe_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ssbd_tb",
    "files": [
      "tb/ssbd_tb_credits.sv",
      "tb/ssbd_tb_markers.sv",
      "tb/ssbd_tb_results.sv",
      "tb/ssbd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rst_mid",
      "+test=fe_rst_mid",
      "+test=backpressure",
      "+test=config",
      "+test=track_oneshot",
      "+test=nid_mod4",
      "+test=cfo",
      "+test=levels",
      "+test=halfframe",
      "+test=markers"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ssbd_model/block.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeregfile_32x46",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "flow/constraints/ssbd_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_candidate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "3GPP TS 38.211 NR; Physical channels and modulation",
      "Implementation of 5G NR Secondary Synchronization on FPGA"
    ]
  }
}
