{
  "top": "becrux_tme",
  "files": [
    "rtl/tme_pkg.sv",
    "rtl/tme_reset_sync.sv",
    "rtl/tme_clock_gate.sv",
    "rtl/tme_clock_divider.sv",
    "rtl/tme_sram_key.sv",
    "rtl/tme_sram_payload.sv",
    "rtl/tme_sram_staging.sv",
    "rtl/tme_lane.sv",
    "rtl/tme_valid_array.sv",
    "rtl/tme_select.sv",
    "rtl/tme_window_ctrl.sv",
    "rtl/tme_probe_ctrl.sv",
    "rtl/tme_post_ingress.sv",
    "rtl/tme_payload.sv",
    "rtl/tme_result.sv",
    "rtl/tme_axi_master.sv",
    "rtl/tme_spill.sv",
    "rtl/tme_stream.sv",
    "rtl/tme_csr.sv",
    "rtl/becrux_tme.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.176, "target_ns": 1.176}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "s_axil_aresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "becrux_tme_tb",
    "files": [
      "tb/becrux_tme_bench_pkg.sv",
      "tb/tme_host_memory.sv",
      "tb/tme_lite_master.sv",
      "tb/becrux_tme_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=basic",
      "+test=window",
      "+test=spill",
      "+test=defer",
      "+test=axi_error",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_lite +verilator+rand+reset+2 +verilator+seed+10",
      "+test=csr",
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tme_model.py",
  "macros": ["fakeram_256x128", "fakeram7_256x256", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/becrux_tme_func.sdc"]},
  "goal": {"figure": "bench_matches_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
