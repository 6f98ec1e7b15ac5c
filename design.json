{
  "top": "veb",
  "files": [
    "rtl/veb_pkg.sv",
    "rtl/veb_clock_gate.sv",
    "rtl/veb_sync.sv",
    "rtl/veb_reset_sync.sv",
    "rtl/veb_sram_256x128.sv",
    "rtl/veb_sram_256x32.sv",
    "rtl/veb_sram_128x64.sv",
    "rtl/veb_rf_128x64.sv",
    "rtl/veb_hash.sv",
    "rtl/veb_secded.sv",
    "rtl/veb_tx_ingress.sv",
    "rtl/veb_rx_ingress.sv",
    "rtl/veb_xbar_req.sv",
    "rtl/veb_bank.sv",
    "rtl/veb_xbar_rsp.sv",
    "rtl/veb_lookup_cmp.sv",
    "rtl/veb_learn.sv",
    "rtl/veb_tx_decide.sv",
    "rtl/veb_rx_decide.sv",
    "rtl/veb_counters.sv",
    "rtl/veb_regs.sv",
    "rtl/veb_ahb_slave.sv",
    "rtl/veb.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.84, "target_ns": 0.84},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "veb_tb",
    "files": ["model/ref/veb_ref_pkg.sv", "tb/veb_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=latency", "+test=learn", "+test=aging", "+test=ecc", "+test=counters",
                 "+test=ahb", "+test=core_reset", "+test=core_reset +test_mode=1", "+test=fabric_reset",
                 "+test=fabric_reset +test_mode=1",
                 "+test=contention"]
  },
  "spec": "doc/specification.rst",
  "model": "model/ref/veb_ref_pkg.sv",
  "macros": ["fakeram_256x128", "fakeram7_256x32", "fakeram7_128x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/veb_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
