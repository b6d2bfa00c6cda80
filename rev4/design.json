{
  "top": "naknek_spm",
  "files": [
    "build/rev4/src/rtl/spm_sync.v",
    "build/rev4/src/rtl/spm_reset_sync.v",
    "build/rev4/src/rtl/spm_clock_gate.v",
    "build/rev4/src/rtl/spm_sram.v",
    "build/rev4/src/rtl/spm_mailbox.v",
    "build/rev4/src/rtl/spm_ahb_bridge.v",
    "build/rev4/src/rtl/spm_regs.v",
    "build/rev4/src/rtl/spm_line_state.v",
    "build/rev4/src/rtl/spm_fill_tracker.v",
    "build/rev4/src/rtl/spm_region_engine.v",
    "build/rev4/src/rtl/spm_bank_arbiter.v",
    "build/rev4/src/rtl/spm_return_path.v",
    "build/rev4/src/rtl/spm_core_port.v",
    "build/rev4/src/rtl/naknek_spm.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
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
      "build/rev4/src/tb/spm_ahb_if.sv",
      "build/rev4/src/model/spm_model.sv",
      "build/rev4/src/tb/spm_tb_pkg.sv",
      "build/rev4/src/tb/tb_naknek_spm.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload +period_ns=1.176",
      "+test=random +seed=1 +period_ns=1.176",
      "+test=random +seed=2 +period_ns=1.176",
      "+test=fill +period_ns=1.176",
      "+test=flush +period_ns=1.176",
      "+test=errors +period_ns=1.176",
      "+test=partial +period_ns=1.176",
      "+test=resets +period_ns=1.176",
      "+test=reset_random +verilator+rand+reset+2 +period_ns=1.176",
      "+test=sweep +period_ns=1.176",
      "+test=testmode +period_ns=1.176",
      "+test=saturate +period_ns=1.176"
    ],
    "defines": {
      "SPM_LINES": "512"
    }
  },
  "spec": "doc/interface.rst",
  "model": "build/rev4/src/model/spm_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/naknek_spm.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
