{
  "top": "tap_group",
  "files": [
    "rtl/nme_pkg.sv",
    "rtl/nme_icg.sv",
    "rtl/nme_ram_128x64.sv",
    "rtl/tap_pipe.sv",
    "rtl/group_map_port.sv",
    "rtl/group_cfg.sv",
    "rtl/tap_group.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "torus_nme_tb",
    "files": [
      "rtl/nme_sync2.sv",
      "rtl/nme_clkmux.sv",
      "rtl/nme_testmux.sv",
      "rtl/nme_rst_sync.sv",
      "rtl/nme_clkgen.sv",
      "rtl/nme_ingress.sv",
      "rtl/nme_spine.sv",
      "rtl/nme_binkey.sv",
      "rtl/nme_collect.sv",
      "rtl/nme_cand_queue.sv",
      "rtl/nme_axil.sv",
      "rtl/nme_map_bridge.sv",
      "rtl/torus_nme.sv",
      "tb/models/fakeregfile_128x64.v",
      "tb/nme_tb_pkg.sv",
      "tb/torus_nme_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_group0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=flat +seed=2",
      "+test=repeat +seed=3",
      "+test=quiet +seed=4",
      "+test=burst +seed=5",
      "+test=overflow +seed=6",
      "+test=resets +seed=7",
      "+test=resets +seed=8",
      "+test=phase +host_phase=0 +reset_output",
      "+test=phase +host_phase=1 +reset_output",
      "+test=registers +seed=11 +clear_run +cfg_reset_edge",
      "+test=cfg_hold +seed=12 +cfg_reset_edge +clear_run"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/nme_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tap_group_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
