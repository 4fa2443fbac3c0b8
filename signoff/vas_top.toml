include = "signoff/vas_top.limits.toml"
design = "design.json"
name = "vas_top-$variant"

[vars]
variant = "base"

[files]
synth = "build/vas_top/synth/vas_top.v"
def = "build/vas_top/$variant/layout/final.def"
gds = "build/vas_top/$variant/layout/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/vas_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/vas_top.sdc"]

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

[[macro]]
name = "vas_bank"

[[macro]]
name = "vas_park"
