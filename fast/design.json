{
  "top": "naknek_spm",
  "files": [
    "build/fast/src/rtl/spm_sync.v",
    "build/fast/src/rtl/spm_reset_sync.v",
    "build/fast/src/rtl/spm_clock_gate.v",
    "build/fast/src/rtl/spm_sram.v",
    "build/fast/src/rtl/spm_mailbox.v",
    "build/fast/src/rtl/spm_ahb_bridge.v",
    "build/fast/src/rtl/spm_regs.v",
    "build/fast/src/rtl/spm_line_state.v",
    "build/fast/src/rtl/spm_fill_tracker.v",
    "build/fast/src/rtl/spm_region_engine.v",
    "build/fast/src/rtl/spm_bank_arbiter.v",
    "build/fast/src/rtl/spm_return_path.v",
    "build/fast/src/rtl/spm_core_port.v",
    "build/fast/src/rtl/naknek_spm.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_naknek_spm",
    "files": [
      "build/fast/src/tb/spm_ahb_if.sv",
      "build/fast/src/model/spm_model.sv",
      "build/fast/src/tb/spm_tb_pkg.sv",
      "build/fast/src/tb/tb_naknek_spm.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload +period_ns=1.0",
      "+test=random +seed=1 +period_ns=1.0",
      "+test=random +seed=2 +period_ns=1.0",
      "+test=fill +period_ns=1.0",
      "+test=flush +period_ns=1.0",
      "+test=errors +period_ns=1.0",
      "+test=partial +period_ns=1.0",
      "+test=resets +period_ns=1.0",
      "+test=reset_random +verilator+rand+reset+2 +period_ns=1.0",
      "+test=sweep +period_ns=1.0",
      "+test=testmode +period_ns=1.0",
      "+test=saturate +period_ns=1.0"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/fast/src/model/spm_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/naknek_spm_fast.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
