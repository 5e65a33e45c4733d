{
  "top": "fxu_port",
  "files": [
    "rtl/fxu_port.v",
    "rtl/port_collect.v",
    "rtl/port_sort.v",
    "rtl/port_pack.v",
    "rtl/port_link_tx.v",
    "rtl/port_link_rx.v",
    "rtl/port_decode.v",
    "rtl/port_event_cross.v",
    "rtl/fxu_async_fifo.v",
    "rtl/fxu_sync.v",
    "rtl/fxu_reset_sync.v",
    "rtl/fxu_clock_mux.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "xclk", "period_ns": 0.64, "target_ns": 0.64},
    {"port": "pclk", "period_ns": 0.639936, "target_ns": 0.639936}
  ],
  "reset": {"port": "xrst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "prst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "fxu_tb",
    "instance": "dut.u_port0",
    "files": ["rtl/fxu.v", "rtl/fxu_src_ingress.v", "rtl/fxu_alloc.v", "rtl/fxu_spine_stage.v", "rtl/fxu_bin.v", "rtl/fxu_local_queue.v", "rtl/fxu_visit_arb.v", "rtl/fxu_visit_rx_queue.v", "rtl/fxu_visit_local_head.v", "rtl/fxu_visit_bank_queue.v", "rtl/fxu_visit_bank.v", "rtl/fxu_ret_egress.v", "rtl/fxu_regs.v", "rtl/fxu_clock_gate.v", "rtl/fxu_sram.v", "tb/fxu_tb_pkg.sv", "tb/fxu_peer.sv", "tb/fxu_tb.sv"],
    "inc": [],
    "data": ["tests/cases/*.hex"],
    "timescale": "1ps/1fs",
    "plusargs": ["+test=workload", "+test=random +seed=11", "+test=hotport", "+test=randombank", "+test=reset_each", "+test=reset_all +verilator+rand+reset+2 +verilator+seed+5", "+test=reset_crossing", "+test=link_init", "+test=rxfull", "+test=malformed", "+test=flush_clear", "+test=apb"]
  },
  "spec": "doc/spec.rst",
  "model": "model/fxu_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/fxu_port/config.mk", "sdc": ["constraints/fxu_port.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
