include = "signoff/vas_park.limits.toml"
design = "designs/vas_park.json"

[files]
synth = "build/vas_park/synth/vas_park.v"
def = "build/vas_park/layout/final.def"
gds = "build/vas_park/layout/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/vas_park.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/vas_park.sdc"]

# partition port budgets, from the plan's partition budget: a registered pin
# on each side leaves the route across the top most of the cycle
[[timing.port]]
name = "sc_*"
input_ns = [0.0, 0.74]
output_ns = [0.0, 0.74]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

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

[[allow]]
what = "constant_output"
names = [
  "sc_launch_data[34]", "sc_launch_data[35]", "sc_launch_data[36]", "sc_launch_data[37]", "sc_launch_data[38]",
  "sc_launch_data[39]", "sc_launch_data[40]", "sc_launch_data[41]", "sc_launch_data[42]", "sc_launch_data[43]",
  "sc_launch_data[44]", "sc_launch_data[45]", "sc_launch_data[46]", "sc_launch_data[47]", "sc_launch_data[48]",
  "sc_launch_data[49]", "sc_launch_data[50]", "sc_launch_data[51]", "sc_launch_data[52]", "sc_launch_data[53]",
  "sc_launch_data[54]", "sc_launch_data[55]", "sc_launch_data[56]", "sc_launch_data[57]", "sc_launch_data[58]",
  "sc_launch_data[59]", "sc_launch_data[60]", "sc_launch_data[61]", "sc_launch_data[62]", "sc_launch_data[63]",
]
reason = "bits 63 to 34 of the launch are reserved and driven low (Laitila-VAS interface, Shading launch)"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/sram_models/fakeram_256x64.sv"]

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
  "rtl/vas_bank.sv",
  "rtl/vas_bank_entries.sv",
  "rtl/vas_bank_input.sv",
  "rtl/vas_bank_output.sv",
  "rtl/vas_bank_pool.sv",
  "rtl/vas_bank_slots.sv",
  "rtl/vas_bank_wake_queue.sv",
  "rtl/vas_reset_sync.sv",
  "rtl/vas_sram_128x64.sv",
  "rtl/vas_sram_256x128.sv",
  "rtl/vas_sram_64x21.sv",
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
  "rtl/sram_models/fakeram_256x128.sv",
  "rtl/sram_models/fakeram7_64x21.sv",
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
