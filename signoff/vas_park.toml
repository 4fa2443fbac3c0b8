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

[[macro]]
name = "fakeram_256x64"
model = ["rtl/sram_models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by location after placement"
