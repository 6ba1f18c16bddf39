{
  "top": "warp_engine",
  "files": ["rtl/*.v"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "cfg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "warp_engine_tb",
    "files": ["tb/warp_engine_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=stress +seed=1",
      "+test=stress +seed=2",
      "+test=edges",
      "+test=registers",
      "+test=collide",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=tile_stall",
      "+test=enable_clear",
      "+test=full_forward"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/warp_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_footprints_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": [
    "FIR Filter Architectures (Azadet and Nicol)",
    "Low-power pipelined LMS adaptive filter architectures with minimal adaptation delay (Ramanathan and Visvanathan)"
  ]}
}
