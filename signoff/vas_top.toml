# each revision's files, bump feed points and frozen parts stand in signoff/vas_top-REVISION.toml
include = ["signoff/vas_top.limits.toml", "signoff/vas_top-$variant.toml"]
design = "design.json"
name = "vas_top-$variant"

[vars]
variant = "base"

[[mode]]
name = "func"
# the block's constraints, then the outputs that the partitions drive as constants
sdc = ["flow/sdc/vas_top.sdc", "flow/sdc/vas_top_constants.sdc"]

[[mode]]
name = "shift"
# the block's constraints, then the outputs that the partitions drive as constants
sdc = ["flow/sdc/vas_top.sdc", "flow/sdc/vas_top_constants.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/sram_models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["rtl/sram_models/fakeram7_64x21.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/sram_models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/sram_models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by location after placement"

# reg_addr is a byte address of 32-bit registers (the interface specification, register port)
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "the register port addresses 32-bit words: bits 1 and 0 of the byte address are ignored, as the interface specification states"

# Clock-domain crossings of the register port (cfg_clk to gpu_clk and back), and the resets.
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_cfg.request", "u_regs.ack"]
reason = "request and acknowledge of the register port's four-phase handshake, each through a two-stage synchronizer (vas_sync) into the other clock"

# The tile table's address register loads the register port's slot address on every cycle that
# does not retire a tile, with no enable; it is not qualified in structure, only in use.
[[crossing]]
scheme = "other"
from = ["u_reg_cfg.request_addr"]
to = ["u_evict.sram_addr"]
reason = "the tile table's address register takes the slot address on every cycle without a retire, but the memory is enabled for a register read only in the cycle that the synchronized request starts it (read_request), when the address has been frozen since the access began; a value caught while the address changes is never read"

[[crossing]]
scheme = "qualified"
from = ["u_reg_cfg.request_addr", "u_reg_cfg.request_we", "u_reg_cfg.request_wdata"]
reason = "frozen from the start of an access to the end of its handshake; the gpu_clk side uses them only once the synchronized request has risen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata"]
reason = "written before the acknowledge rises and held until the request falls; the cfg_clk side captures it only on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["gpu_rst_n"]
to = ["u_gpu_reset_sync.meta", "u_gpu_reset_sync.held"]
reason = "gpu_rst_n asserts asynchronously and is released through the two stages of vas_reset_sync"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sync.meta", "u_cfg_reset_sync.held"]
reason = "cfg_rst_n asserts asynchronously and is released through the two stages of vas_reset_sync"

[[crossing]]
scheme = "other"
from = ["gpu_rst_n"]
to = ["bank_rst_n", "park_rst_n", "top_rst_n"]
reason = "the reset distribution registers sample the synchronizer's second stage, which gpu_rst_n clears asynchronously: an assertion reaches them at the next gpu_clk edge while the reset is held for many cycles, and the release reaches them only from that stage, synchronously"

[[crossing]]
scheme = "other"
from = ["cfg_rst_n"]
to = ["u_reg_cfg.req_q", "u_reg_cfg.request", "u_reg_cfg.reg_ack", "u_reg_cfg.reg_rdata", "u_reg_cfg.u_ack_sync.meta", "u_reg_cfg.u_ack_sync.sync_out"]
reason = "the register port's cfg_clk registers reset synchronously from the synchronizer's second stage, which cfg_rst_n clears asynchronously: an assertion reaches them at the next cfg_clk edge while the reset is held, and the release only from that stage, synchronously"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["scan_in"]
to = ["u_bank*.scan_in", "u_park.scan_in"]
reason = "scan data: in the functional mode the partitions' scan multiplexers hold scan_en low inside the partitions, which the top sees only as pins, so scan_in is never sampled; the shift mode times these paths"

[[macro]]
name = "vas_bank"
lef = "build/vas_bank/layout/views/vas_bank.lef"
gds = "build/vas_bank/layout/final.gds"
lib = { slow = "build/vas_bank/layout/views/vas_bank_ss.lib", typical = "build/vas_bank/layout/views/vas_bank_tt.lib", fast = "build/vas_bank/layout/views/vas_bank_ff.lib" }

[[macro]]
name = "vas_park"
lef = "build/vas_park/layout/views/vas_park.lef"
gds = "build/vas_park/layout/final.gds"
lib = { slow = "build/vas_park/layout/views/vas_park_ss.lib", typical = "build/vas_park/layout/views/vas_park_tt.lib", fast = "build/vas_park/layout/views/vas_park_ff.lib" }

# The runs of tb/run.sh beyond the bench's twelve, but for the three listed misses (one miss in 12
# references, 120 cycles of shading, and the ports fed in cycle order), which make ci runs on
# their own (sim)
[[extra_bench]]
top = "vas_tb"
files = [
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
