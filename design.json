{
  "top": "gyeongju_pme",
  "files": [
    "rtl/pme_sync.sv",
    "rtl/pme_reset_sync.sv",
    "rtl/pme_clock_gate.sv",
    "rtl/pme_grid_bank.sv",
    "rtl/pme_table_ram.sv",
    "rtl/pme_twiddle.sv",
    "rtl/pme_mult.sv",
    "rtl/pme_lane.sv",
    "rtl/pme_lane_feed.sv",
    "rtl/pme_exponent.sv",
    "rtl/pme_addr_gen.sv",
    "rtl/pme_bank_channel.sv",
    "rtl/pme_sequencer.sv",
    "rtl/pme_grid_in.sv",
    "rtl/pme_pot_out.sv",
    "rtl/pme_cfg_port.sv",
    "rtl/pme_regs.sv",
    "rtl/gyeongju_pme.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.937, "target_ns": 0.937},
    {"port": "cfg_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "pme_tb",
    "files": ["tb/pme_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=extremes",
      "+test=table",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_both",
      "+test=handshake_sweep",
      "+test=grant_low"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pme_model.py",
  "macros": ["fakeram_256x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/gyeongju_pme.func.sdc"]},
  "goal": {"figure": "bench_conv_cycles", "claimed": 28986},
  "lineage": {"kind": "own", "documents": []}
}
