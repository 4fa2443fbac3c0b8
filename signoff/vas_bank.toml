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
