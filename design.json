{
  "top": "naknek_spm",
  "files": [
    "rtl/spm_sync.v",
    "rtl/spm_reset_sync.v",
    "rtl/spm_clock_gate.v",
    "rtl/spm_sram.v",
    "rtl/spm_mailbox.v",
    "rtl/spm_ahb_bridge.v",
    "rtl/spm_regs.v",
    "rtl/spm_line_state.v",
    "rtl/spm_fill_tracker.v",
    "rtl/spm_region_engine.v",
    "rtl/spm_bank_arbiter.v",
    "rtl/spm_return_path.v",
    "rtl/spm_core_port.v",
    "rtl/naknek_spm.v"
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
      "tb/spm_ahb_if.sv",
      "model/spm_model.sv",
      "tb/spm_tb_pkg.sv",
      "tb/tb_naknek_spm.sv"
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
  "model": "model/spm_model.sv",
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
