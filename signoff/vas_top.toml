include = "signoff/vas_top.limits.toml"
design = "design.json"
name = "vas_top-$variant"

[vars]
variant = "base"

[files]
synth = "build/vas_top/synth/vas_top.v"
def = "build/vas_top/layout/final.def"
gds = "build/vas_top/layout/final.gds"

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
lef = "build/vas_bank/layout/views/vas_bank.lef"
gds = "build/vas_bank/layout/final.gds"
lib = { slow = "build/vas_bank/layout/views/vas_bank_ss.lib", typical = "build/vas_bank/layout/views/vas_bank_tt.lib", fast = "build/vas_bank/layout/views/vas_bank_ff.lib" }

[[macro]]
name = "vas_park"
lef = "build/vas_park/layout/views/vas_park.lef"
gds = "build/vas_park/layout/final.gds"
lib = { slow = "build/vas_park/layout/views/vas_park_ss.lib", typical = "build/vas_park/layout/views/vas_park_tt.lib", fast = "build/vas_park/layout/views/vas_park_ff.lib" }

# Supply bumps of 16 um stand on a 43.2 um grid, VDD and VSS alternating along rows and columns,
# so that each rail's bumps are about 61 um apart.  Each bump feeds the M9 strap of its rail
# below it at four points 4 um apart.  The grid fills the die of 297.6 x 446.6 um.
[power]
sources.VDD = [
  ["M9", 29.340, 15.600], ["M9", 29.340, 19.600], ["M9", 29.340, 23.600], ["M9", 29.340, 27.600],
  ["M9", 115.740, 15.600], ["M9", 115.740, 19.600], ["M9", 115.740, 23.600],
  ["M9", 115.740, 27.600], ["M9", 202.140, 15.600], ["M9", 202.140, 19.600],
  ["M9", 202.140, 23.600], ["M9", 202.140, 27.600], ["M9", 72.540, 58.800], ["M9", 72.540, 62.800],
  ["M9", 72.540, 66.800], ["M9", 72.540, 70.800], ["M9", 158.940, 58.800], ["M9", 158.940, 62.800],
  ["M9", 158.940, 66.800], ["M9", 158.940, 70.800], ["M9", 245.340, 58.800],
  ["M9", 245.340, 62.800], ["M9", 245.340, 66.800], ["M9", 245.340, 70.800],
  ["M9", 29.340, 102.000], ["M9", 29.340, 106.000], ["M9", 29.340, 110.000],
  ["M9", 29.340, 114.000], ["M9", 115.740, 102.000], ["M9", 115.740, 106.000],
  ["M9", 115.740, 110.000], ["M9", 115.740, 114.000], ["M9", 202.140, 102.000],
  ["M9", 202.140, 106.000], ["M9", 202.140, 110.000], ["M9", 202.140, 114.000],
  ["M9", 72.540, 145.200], ["M9", 72.540, 149.200], ["M9", 72.540, 153.200],
  ["M9", 72.540, 157.200], ["M9", 158.940, 145.200], ["M9", 158.940, 149.200],
  ["M9", 158.940, 153.200], ["M9", 158.940, 157.200], ["M9", 245.340, 145.200],
  ["M9", 245.340, 149.200], ["M9", 245.340, 153.200], ["M9", 245.340, 157.200],
  ["M9", 29.340, 188.400], ["M9", 29.340, 192.400], ["M9", 29.340, 196.400],
  ["M9", 29.340, 200.400], ["M9", 115.740, 188.400], ["M9", 115.740, 192.400],
  ["M9", 115.740, 196.400], ["M9", 115.740, 200.400], ["M9", 202.140, 188.400],
  ["M9", 202.140, 192.400], ["M9", 202.140, 196.400], ["M9", 202.140, 200.400],
  ["M9", 72.540, 231.600], ["M9", 72.540, 235.600], ["M9", 72.540, 239.600],
  ["M9", 72.540, 243.600], ["M9", 158.940, 231.600], ["M9", 158.940, 235.600],
  ["M9", 158.940, 239.600], ["M9", 158.940, 243.600], ["M9", 245.340, 231.600],
  ["M9", 245.340, 235.600], ["M9", 245.340, 239.600], ["M9", 245.340, 243.600],
  ["M9", 29.340, 274.800], ["M9", 29.340, 278.800], ["M9", 29.340, 282.800],
  ["M9", 29.340, 286.800], ["M9", 115.740, 274.800], ["M9", 115.740, 278.800],
  ["M9", 115.740, 282.800], ["M9", 115.740, 286.800], ["M9", 202.140, 274.800],
  ["M9", 202.140, 278.800], ["M9", 202.140, 282.800], ["M9", 202.140, 286.800],
  ["M9", 72.540, 318.000], ["M9", 72.540, 322.000], ["M9", 72.540, 326.000],
  ["M9", 72.540, 330.000], ["M9", 158.940, 318.000], ["M9", 158.940, 322.000],
  ["M9", 158.940, 326.000], ["M9", 158.940, 330.000], ["M9", 245.340, 318.000],
  ["M9", 245.340, 322.000], ["M9", 245.340, 326.000], ["M9", 245.340, 330.000],
  ["M9", 29.340, 361.200], ["M9", 29.340, 365.200], ["M9", 29.340, 369.200],
  ["M9", 29.340, 373.200], ["M9", 115.740, 361.200], ["M9", 115.740, 365.200],
  ["M9", 115.740, 369.200], ["M9", 115.740, 373.200], ["M9", 202.140, 361.200],
  ["M9", 202.140, 365.200], ["M9", 202.140, 369.200], ["M9", 202.140, 373.200],
  ["M9", 72.540, 404.400], ["M9", 72.540, 408.400], ["M9", 72.540, 412.400],
  ["M9", 72.540, 416.400], ["M9", 158.940, 404.400], ["M9", 158.940, 408.400],
  ["M9", 158.940, 412.400], ["M9", 158.940, 416.400], ["M9", 245.340, 404.400],
  ["M9", 245.340, 408.400], ["M9", 245.340, 412.400], ["M9", 245.340, 416.400],
  ["M9", 288.540, 15.600], ["M9", 288.540, 19.600], ["M9", 288.540, 23.600],
  ["M9", 288.540, 27.600], ["M9", 288.540, 102.000], ["M9", 288.540, 106.000],
  ["M9", 288.540, 110.000], ["M9", 288.540, 114.000], ["M9", 288.540, 188.400],
  ["M9", 288.540, 192.400], ["M9", 288.540, 196.400], ["M9", 288.540, 200.400],
  ["M9", 288.540, 274.800], ["M9", 288.540, 278.800], ["M9", 288.540, 282.800],
  ["M9", 288.540, 286.800], ["M9", 288.540, 361.200], ["M9", 288.540, 365.200],
  ["M9", 288.540, 369.200], ["M9", 288.540, 373.200]
]
sources.VSS = [
  ["M9", 69.340, 15.600], ["M9", 69.340, 19.600], ["M9", 69.340, 23.600], ["M9", 69.340, 27.600],
  ["M9", 155.740, 15.600], ["M9", 155.740, 19.600], ["M9", 155.740, 23.600],
  ["M9", 155.740, 27.600], ["M9", 242.140, 15.600], ["M9", 242.140, 19.600],
  ["M9", 242.140, 23.600], ["M9", 242.140, 27.600], ["M9", 26.140, 58.800], ["M9", 26.140, 62.800],
  ["M9", 26.140, 66.800], ["M9", 26.140, 70.800], ["M9", 112.540, 58.800], ["M9", 112.540, 62.800],
  ["M9", 112.540, 66.800], ["M9", 112.540, 70.800], ["M9", 198.940, 58.800],
  ["M9", 198.940, 62.800], ["M9", 198.940, 66.800], ["M9", 198.940, 70.800],
  ["M9", 69.340, 102.000], ["M9", 69.340, 106.000], ["M9", 69.340, 110.000],
  ["M9", 69.340, 114.000], ["M9", 155.740, 102.000], ["M9", 155.740, 106.000],
  ["M9", 155.740, 110.000], ["M9", 155.740, 114.000], ["M9", 242.140, 102.000],
  ["M9", 242.140, 106.000], ["M9", 242.140, 110.000], ["M9", 242.140, 114.000],
  ["M9", 26.140, 145.200], ["M9", 26.140, 149.200], ["M9", 26.140, 153.200],
  ["M9", 26.140, 157.200], ["M9", 112.540, 145.200], ["M9", 112.540, 149.200],
  ["M9", 112.540, 153.200], ["M9", 112.540, 157.200], ["M9", 198.940, 145.200],
  ["M9", 198.940, 149.200], ["M9", 198.940, 153.200], ["M9", 198.940, 157.200],
  ["M9", 69.340, 188.400], ["M9", 69.340, 192.400], ["M9", 69.340, 196.400],
  ["M9", 69.340, 200.400], ["M9", 155.740, 188.400], ["M9", 155.740, 192.400],
  ["M9", 155.740, 196.400], ["M9", 155.740, 200.400], ["M9", 242.140, 188.400],
  ["M9", 242.140, 192.400], ["M9", 242.140, 196.400], ["M9", 242.140, 200.400],
  ["M9", 26.140, 231.600], ["M9", 26.140, 235.600], ["M9", 26.140, 239.600],
  ["M9", 26.140, 243.600], ["M9", 112.540, 231.600], ["M9", 112.540, 235.600],
  ["M9", 112.540, 239.600], ["M9", 112.540, 243.600], ["M9", 198.940, 231.600],
  ["M9", 198.940, 235.600], ["M9", 198.940, 239.600], ["M9", 198.940, 243.600],
  ["M9", 69.340, 274.800], ["M9", 69.340, 278.800], ["M9", 69.340, 282.800],
  ["M9", 69.340, 286.800], ["M9", 155.740, 274.800], ["M9", 155.740, 278.800],
  ["M9", 155.740, 282.800], ["M9", 155.740, 286.800], ["M9", 242.140, 274.800],
  ["M9", 242.140, 278.800], ["M9", 242.140, 282.800], ["M9", 242.140, 286.800],
  ["M9", 26.140, 318.000], ["M9", 26.140, 322.000], ["M9", 26.140, 326.000],
  ["M9", 26.140, 330.000], ["M9", 112.540, 318.000], ["M9", 112.540, 322.000],
  ["M9", 112.540, 326.000], ["M9", 112.540, 330.000], ["M9", 198.940, 318.000],
  ["M9", 198.940, 322.000], ["M9", 198.940, 326.000], ["M9", 198.940, 330.000],
  ["M9", 69.340, 361.200], ["M9", 69.340, 365.200], ["M9", 69.340, 369.200],
  ["M9", 69.340, 373.200], ["M9", 155.740, 361.200], ["M9", 155.740, 365.200],
  ["M9", 155.740, 369.200], ["M9", 155.740, 373.200], ["M9", 242.140, 361.200],
  ["M9", 242.140, 365.200], ["M9", 242.140, 369.200], ["M9", 242.140, 373.200],
  ["M9", 26.140, 404.400], ["M9", 26.140, 408.400], ["M9", 26.140, 412.400],
  ["M9", 26.140, 416.400], ["M9", 112.540, 404.400], ["M9", 112.540, 408.400],
  ["M9", 112.540, 412.400], ["M9", 112.540, 416.400], ["M9", 198.940, 404.400],
  ["M9", 198.940, 408.400], ["M9", 198.940, 412.400], ["M9", 198.940, 416.400],
  ["M9", 285.340, 58.800], ["M9", 285.340, 62.800], ["M9", 285.340, 66.800],
  ["M9", 285.340, 70.800], ["M9", 285.340, 145.200], ["M9", 285.340, 149.200],
  ["M9", 285.340, 153.200], ["M9", 285.340, 157.200], ["M9", 285.340, 231.600],
  ["M9", 285.340, 235.600], ["M9", 285.340, 239.600], ["M9", 285.340, 243.600],
  ["M9", 285.340, 318.000], ["M9", 285.340, 322.000], ["M9", 285.340, 326.000],
  ["M9", 285.340, 330.000], ["M9", 285.340, 404.400], ["M9", 285.340, 408.400],
  ["M9", 285.340, 412.400], ["M9", 285.340, 416.400]
]
