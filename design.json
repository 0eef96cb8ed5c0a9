{
  "top": "ide_rx",
  "files": [
    "rtl/ide_sync.sv",
    "rtl/ide_reset_stage.sv",
    "rtl/ide_reset_sync.sv",
    "rtl/ide_clock_gate.sv",
    "rtl/ide_copy_register.sv",
    "rtl/ide_sram.sv",
    "rtl/ide_aes_sbox.sv",
    "rtl/ide_aes_key_step.sv",
    "rtl/ide_aes_round.sv",
    "rtl/ide_aes_pipe.sv",
    "rtl/ide_ghash_multiply.sv",
    "rtl/ide_ghash.sv",
    "rtl/ide_steer.sv",
    "rtl/ide_dispatch_jobs.sv",
    "rtl/ide_dispatch_issue.sv",
    "rtl/ide_dispatch.sv",
    "rtl/ide_prefetch.sv",
    "rtl/ide_verdict.sv",
    "rtl/ide_buffer.sv",
    "rtl/ide_release_ring.sv",
    "rtl/ide_release.sv",
    "rtl/ide_regs.sv",
    "rtl/ide_reg_port.sv",
    "rtl/ide_rx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_reg",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ide_rx_tb",
    "files": [
      "tb/ide_gcm_pkg.sv",
      "tb/ide_tb_pkg.sv",
      "tb/ide_rx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=mix",
      "+test=aggregation",
      "+test=failures",
      "+test=keys",
      "+test=stall +seed=20",
      "+test=pauses",
      "+test=regport",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+5",
      "+test=random +seed=1",
      "+test=random +seed=9"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ide_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/ide_rx_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
