include = "signoff/vas_bank.limits.toml"
design = "designs/vas_bank.json"

[files]
synth = "build/vas_bank/synth/vas_bank.v"
def = "build/vas_bank/layout/final.def"
gds = "build/vas_bank/layout/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/vas_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/vas_bank.sdc"]

# partition port budgets, from the plan's partition budget: a registered pin
# on each side leaves the route across the top most of the cycle
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
input_ns = [0.0, 0.88]
output_ns = [0.0, 0.88]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[macro]]
name = "fakeram7_64x21"
model = ["rtl/sram_models/fakeram7_64x21.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/sram_models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by location after placement"

# The runs of tb/run.sh beyond the bench's twelve, but for the three listed misses (one miss in 12
# references, 120 cycles of shading, and the ports fed in cycle order), which make ci runs on
# their own (sim)
[[extra_bench]]
top = "vas_tb"
files = [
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
  "tb/vas_tb_tiles.sv",
]
plusargs = ["+test=ways +seed=1", "+test=strays +seed=1", "+test=credits +seed=1", "+test=reissue +seed=1",
  "+test=record_read +seed=1", "+test=reg_reset +seed=1"]
timescale = "1ns/1ps"
