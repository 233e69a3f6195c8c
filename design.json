{
  "top": "cacao_fec",
  "files": [
    "rtl/cf_pkg.sv",
    "rtl/cf_clock_gate.sv",
    "rtl/cf_bch_solver.sv",
    "rtl/cf_row_syndrome.sv",
    "rtl/cf_lane.sv",
    "rtl/cf_decode_core.sv",
    "rtl/cf_reset_pipe.sv",
    "rtl/cf_ingress.sv",
    "rtl/cf_frame_buffer.sv",
    "rtl/cf_output_stream.sv",
    "rtl/cf_tx_pass.sv",
    "rtl/cacao_fec.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.800, "target_ns": 0.800}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "cacao_fec_tb",
    "files": ["tb/sram/fakeram_256x128.sv", "tb/sram/fakeram_256x64.sv", "tb/cacao_fec_tb.sv"],
    "inc": [],
    "data": ["tests/cases/bench"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=errors",
      "+test=directed",
      "+test=framing",
      "+test=backpressure +cases=converged",
      "+test=stalls +cases=converged +seed=4",
      "+test=stalls +cases=errors +seed=2",
      "+test=stalls +cases=framing +seed=3",
      "+test=reset_input",
      "+test=reset_pass",
      "+test=reset_output +cases=reset_pass"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/__main__.py",
  "macros": ["fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/cacao_fec/config.mk", "sdc": ["constraints/cacao_fec_func.sdc"]},
  "goal": {"figure": "frame_cycles_at_64_lanes", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
