{
  "top": "vas_bank",
  "files": [
    "rtl/vas_pkg.sv",
    "rtl/vas_bank.sv",
    "rtl/vas_bank_entries.sv",
    "rtl/vas_bank_input.sv",
    "rtl/vas_bank_output.sv",
    "rtl/vas_bank_pool.sv",
    "rtl/vas_bank_slots.sv",
    "rtl/vas_bank_wake_queue.sv",
    "rtl/vas_sram_64x21.sv",
    "rtl/vas_sram_256x128.sv",
    "rtl/vas_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "gpu_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "vas_tb",
    "files": [
      "rtl/vas_park.sv",
      "rtl/vas_park_attr.sv",
      "rtl/vas_park_find_first.sv",
      "rtl/vas_park_free.sv",
      "rtl/vas_park_intake.sv",
      "rtl/vas_park_launch.sv",
      "rtl/vas_park_queue.sv",
      "rtl/vas_park_round_robin.sv",
      "rtl/vas_park_store.sv",
      "rtl/vas_park_walk.sv",
      "rtl/vas_reset_sync.sv",
      "rtl/vas_sram_128x64.sv",
      "rtl/vas_sram_256x64.sv",
      "rtl/vas_sync.sv",
      "rtl/vas_top.sv",
      "rtl/vas_top_evict.sv",
      "rtl/vas_top_ref_port.sv",
      "rtl/vas_top_reg_cfg.sv",
      "rtl/vas_top_regs.sv",
      "rtl/vas_top_req_queue.sv",
      "rtl/vas_top_ret_match.sv",
      "rtl/vas_top_ret_port.sv",
      "rtl/vas_top_ret_queue.sv",
      "rtl/sram_models/fakeram7_128x64.sv",
      "rtl/sram_models/fakeram_256x64.sv",
      "tb/vas_tb_pkg.sv",
      "tb/vas_tb.sv",
      "tb/vas_tb_frontend.sv",
      "tb/vas_tb_regs.sv",
      "tb/vas_tb_scoreboard.sv",
      "tb/vas_tb_shader.sv",
      "tb/vas_tb_tiles.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=hazards +seed=1",
      "+test=full +seed=1",
      "+test=regs +seed=1",
      "+test=gpu_reset +seed=1",
      "+test=cfg_reset +seed=1",
      "+test=parks +seed=1",
      "+test=sets +seed=1",
      "+test=counts +seed=1",
      "+test=records +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/partitions.rst",
  "model": "model/vas_ref.py",
  "macros": [
    "fakeram7_64x21",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/sdc/vas_bank.sdc"
    ]
  },
  "goal": {
    "figure": "die_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
