{
  "top": "quartzite_puc",
  "files": [
    "rtl/puc_tables_pkg.sv",
    "rtl/puc_clock_gate.sv",
    "rtl/puc_reset_sync.sv",
    "rtl/puc_sram_2p_128x64.sv",
    "rtl/puc_history.sv",
    "rtl/puc_csa_tree.sv",
    "rtl/puc_round_add.sv",
    "rtl/puc_exp2.sv",
    "rtl/puc_log2.sv",
    "rtl/puc_lane.sv",
    "rtl/puc_in_port.sv",
    "rtl/puc_flow.sv",
    "rtl/puc_out_port.sv",
    "rtl/quartzite_puc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "quartzite_puc_tb",
    "files": [
      "tb/quartzite_puc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/rate_vectors.hex",
      "tests/cases/rate_tables.hex",
      "tests/cases/rare_bins.hex",
      "tests/cases/config_vectors.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=phases",
      "+test=cuts",
      "+test=config +flag",
      "+test=corners",
      "+test=framing",
      "+test=reset",
      "+test=wrap",
      "+test=rare",
      "+test=pauses +seed=1",
      "+test=pauses +seed=2",
      "+test=pauses +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/puc_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "latency_cycles",
    "claimed": 20
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
