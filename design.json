{
  "top": "fxu",
  "files": ["rtl/*.v"],
  "inc": [],
  "clocks": [
    {"port": "xclk", "period_ns": 0.64, "target_ns": 0.64},
    {"port": "pclk0", "period_ns": 0.639936, "target_ns": 0.639936},
    {"port": "pclk1", "period_ns": 0.639936, "target_ns": 0.639936},
    {"port": "pclk2", "period_ns": 0.639936, "target_ns": 0.639936},
    {"port": "pclk3", "period_ns": 0.639936, "target_ns": 0.639936},
    {"port": "pclk4", "period_ns": 0.639936, "target_ns": 0.639936},
    {"port": "pclk5", "period_ns": 0.639936, "target_ns": 0.639936},
    {"port": "pclk6", "period_ns": 0.639936, "target_ns": 0.639936},
    {"port": "pclk7", "period_ns": 0.639936, "target_ns": 0.639936},
    {"port": "fclk", "period_ns": 0.833333, "target_ns": 0.833333},
    {"port": "aclk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "scan_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "xrst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "frst_n", "active": "low", "sync": false},
    {"port": "arst_n", "active": "low", "sync": false},
    {"port": "prst0_n", "active": "low", "sync": false},
    {"port": "prst1_n", "active": "low", "sync": false},
    {"port": "prst2_n", "active": "low", "sync": false},
    {"port": "prst3_n", "active": "low", "sync": false},
    {"port": "prst4_n", "active": "low", "sync": false},
    {"port": "prst5_n", "active": "low", "sync": false},
    {"port": "prst6_n", "active": "low", "sync": false},
    {"port": "prst7_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "fxu_tb",
    "files": ["tb/fxu_tb_pkg.sv", "tb/fxu_peer.sv", "tb/fxu_tb.sv"],
    "inc": [],
    "data": ["tests/cases/*.hex"],
    "timescale": "1ps/1fs",
    "plusargs": ["+test=workload", "+test=random +seed=11", "+test=hotport", "+test=randombank", "+test=reset_each", "+test=reset_all +verilator+rand+reset+2 +verilator+seed+5", "+test=reset_crossing", "+test=link_init", "+test=rxfull", "+test=malformed", "+test=flush_clear", "+test=apb"]
  },
  "spec": "doc/spec.rst",
  "model": "model/fxu_model.py",
  "macros": ["fakeram_256x128", "fxu_port"],
  "platform": "asap7",
  "flow": {"config": "flow/fxu/config.mk", "sdc": ["constraints/fxu.func.sdc"]},
  "goal": {"figure": "bench_visited_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
