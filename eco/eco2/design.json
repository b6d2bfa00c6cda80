{
  "top": "naknek_spm",
  "files": [
    "build/eco2/src/rtl/spm_sync.v",
    "build/eco2/src/rtl/spm_reset_sync.v",
    "build/eco2/src/rtl/spm_clock_gate.v",
    "build/eco2/src/rtl/spm_sram.v",
    "build/eco2/src/rtl/spm_mailbox.v",
    "build/eco2/src/rtl/spm_ahb_bridge.v",
    "build/eco2/src/rtl/spm_regs.v",
    "build/eco2/src/rtl/spm_line_state.v",
    "build/eco2/src/rtl/spm_fill_tracker.v",
    "build/eco2/src/rtl/spm_region_engine.v",
    "build/eco2/src/rtl/spm_bank_arbiter.v",
    "build/eco2/src/rtl/spm_return_path.v",
    "build/eco2/src/rtl/spm_core_port.v",
    "build/eco2/src/rtl/naknek_spm.v"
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
      "build/eco2/src/tb/spm_ahb_if.sv",
      "build/eco2/src/model/spm_model.sv",
      "build/eco2/src/tb/spm_tb_pkg.sv",
      "build/eco2/src/tb/tb_naknek_spm.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=fill",
      "+test=flush",
      "+test=errors",
      "+test=partial",
      "+test=resets",
      "+test=reset_random +verilator+rand+reset+2",
      "+test=sweep",
      "+test=testmode",
      "+test=saturate"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco2/src/model/spm_model.sv",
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
