{
  "top": "tadley_pfs",
  "files": [
    "rtl/pfs_clock_gate.sv",
    "rtl/pfs_synchronizer.sv",
    "rtl/pfs_reset_synchronizer.sv",
    "rtl/pfs_pilot_generator.sv",
    "rtl/pfs_input_stage.sv",
    "rtl/pfs_correlator.sv",
    "rtl/pfs_correlator_bank.sv",
    "rtl/pfs_peak_timing.sv",
    "rtl/pfs_lane_rotator.sv",
    "rtl/pfs_sram_bank.sv",
    "rtl/pfs_elastic_buffer.sv",
    "rtl/pfs_core_control.sv",
    "rtl/pfs_cascade.sv",
    "rtl/pfs_config_sync.sv",
    "rtl/pfs_apb_registers.sv",
    "rtl/tadley_pfs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tadley_pfs_tb",
    "files": [
      "tb/tadley_pfs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=slips",
      "+test=drift",
      "+test=resets",
      "+test=dwell",
      "+test=long_dwell",
      "+test=gaps",
      "+test=casc_first",
      "+test=casc_middle",
      "+test=casc_head",
      "+test=head"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pfs_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tadley_pfs_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_words_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
