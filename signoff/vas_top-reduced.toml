[files]
synth = "build/vas_top/synth/vas_top.v"
def = "build/vas_top/reduced/layout/final.def"
gds = "build/vas_top/reduced/layout/final.gds"

# The reduced top is floorplanned, placed and routed again from the base's netlist, so its cells,
# wires, grid, clock tree and outline are new, and no layer of the top stays.  Its ports stay, and
# so do its pins with their shapes, but for the tile-close pins, which move onto the new east edge.
[frozen]
start = "build/vas_top/layout/final.def"
keep = ["ports", "pins", "pin_order"]
layers = []
except = ["ts_*"]
reason = "the change order takes a tenth of the base width off the east edge, so the tile-close sideband pins (ts_*) move onto the new edge, with their layer, shape, height and order kept"

# Supply bumps as in the base: 16 um pads on a 43.2 um grid, VDD and VSS alternating, each joining
# every M9 strap of its rail that lies wholly under it at four points 4 um apart.  The die of
# 267.8 x 446.6 um holds one column of pads fewer than the base's.
# --- bump feed points, written by scripts/bump_sources.py; do not edit ---
[power]
sources.VDD = [
  ["M9", 22.140, 15.600], ["M9", 22.140, 19.600], ["M9", 22.140, 23.600], ["M9", 22.140, 27.600],
  ["M9", 29.340, 15.600], ["M9", 29.340, 19.600], ["M9", 29.340, 23.600], ["M9", 29.340, 27.600],
  ["M9", 36.540, 15.600], ["M9", 36.540, 19.600], ["M9", 36.540, 23.600], ["M9", 36.540, 27.600],
  ["M9", 108.540, 15.600], ["M9", 108.540, 19.600], ["M9", 108.540, 23.600], ["M9", 108.540, 27.600],
  ["M9", 115.740, 15.600], ["M9", 115.740, 19.600], ["M9", 115.740, 23.600], ["M9", 115.740, 27.600],
  ["M9", 122.940, 15.600], ["M9", 122.940, 19.600], ["M9", 122.940, 23.600], ["M9", 122.940, 27.600],
  ["M9", 194.940, 15.600], ["M9", 194.940, 19.600], ["M9", 194.940, 23.600], ["M9", 194.940, 27.600],
  ["M9", 202.140, 15.600], ["M9", 202.140, 19.600], ["M9", 202.140, 23.600], ["M9", 202.140, 27.600],
  ["M9", 209.340, 15.600], ["M9", 209.340, 19.600], ["M9", 209.340, 23.600], ["M9", 209.340, 27.600],
  ["M9", 65.340, 58.800], ["M9", 65.340, 62.800], ["M9", 65.340, 66.800], ["M9", 65.340, 70.800],
  ["M9", 72.540, 58.800], ["M9", 72.540, 62.800], ["M9", 72.540, 66.800], ["M9", 72.540, 70.800],
  ["M9", 79.740, 58.800], ["M9", 79.740, 62.800], ["M9", 79.740, 66.800], ["M9", 79.740, 70.800],
  ["M9", 151.740, 58.800], ["M9", 151.740, 62.800], ["M9", 151.740, 66.800], ["M9", 151.740, 70.800],
  ["M9", 158.940, 58.800], ["M9", 158.940, 62.800], ["M9", 158.940, 66.800], ["M9", 158.940, 70.800],
  ["M9", 166.140, 58.800], ["M9", 166.140, 62.800], ["M9", 166.140, 66.800], ["M9", 166.140, 70.800],
  ["M9", 238.140, 58.800], ["M9", 238.140, 62.800], ["M9", 238.140, 66.800], ["M9", 238.140, 70.800],
  ["M9", 245.340, 58.800], ["M9", 245.340, 62.800], ["M9", 245.340, 66.800], ["M9", 245.340, 70.800],
  ["M9", 252.540, 58.800], ["M9", 252.540, 62.800], ["M9", 252.540, 66.800], ["M9", 252.540, 70.800],
  ["M9", 22.140, 102.000], ["M9", 22.140, 106.000], ["M9", 22.140, 110.000], ["M9", 22.140, 114.000],
  ["M9", 29.340, 102.000], ["M9", 29.340, 106.000], ["M9", 29.340, 110.000], ["M9", 29.340, 114.000],
  ["M9", 36.540, 102.000], ["M9", 36.540, 106.000], ["M9", 36.540, 110.000], ["M9", 36.540, 114.000],
  ["M9", 108.540, 102.000], ["M9", 108.540, 106.000], ["M9", 108.540, 110.000], ["M9", 108.540, 114.000],
  ["M9", 115.740, 102.000], ["M9", 115.740, 106.000], ["M9", 115.740, 110.000], ["M9", 115.740, 114.000],
  ["M9", 122.940, 102.000], ["M9", 122.940, 106.000], ["M9", 122.940, 110.000], ["M9", 122.940, 114.000],
  ["M9", 194.940, 102.000], ["M9", 194.940, 106.000], ["M9", 194.940, 110.000], ["M9", 194.940, 114.000],
  ["M9", 202.140, 102.000], ["M9", 202.140, 106.000], ["M9", 202.140, 110.000], ["M9", 202.140, 114.000],
  ["M9", 209.340, 102.000], ["M9", 209.340, 106.000], ["M9", 209.340, 110.000], ["M9", 209.340, 114.000],
  ["M9", 65.340, 145.200], ["M9", 65.340, 149.200], ["M9", 65.340, 153.200], ["M9", 65.340, 157.200],
  ["M9", 72.540, 145.200], ["M9", 72.540, 149.200], ["M9", 72.540, 153.200], ["M9", 72.540, 157.200],
  ["M9", 79.740, 145.200], ["M9", 79.740, 149.200], ["M9", 79.740, 153.200], ["M9", 79.740, 157.200],
  ["M9", 151.740, 145.200], ["M9", 151.740, 149.200], ["M9", 151.740, 153.200], ["M9", 151.740, 157.200],
  ["M9", 158.940, 145.200], ["M9", 158.940, 149.200], ["M9", 158.940, 153.200], ["M9", 158.940, 157.200],
  ["M9", 166.140, 145.200], ["M9", 166.140, 149.200], ["M9", 166.140, 153.200], ["M9", 166.140, 157.200],
  ["M9", 238.140, 145.200], ["M9", 238.140, 149.200], ["M9", 238.140, 153.200], ["M9", 238.140, 157.200],
  ["M9", 245.340, 145.200], ["M9", 245.340, 149.200], ["M9", 245.340, 153.200], ["M9", 245.340, 157.200],
  ["M9", 252.540, 145.200], ["M9", 252.540, 149.200], ["M9", 252.540, 153.200], ["M9", 252.540, 157.200],
  ["M9", 22.140, 188.400], ["M9", 22.140, 192.400], ["M9", 22.140, 196.400], ["M9", 22.140, 200.400],
  ["M9", 29.340, 188.400], ["M9", 29.340, 192.400], ["M9", 29.340, 196.400], ["M9", 29.340, 200.400],
  ["M9", 36.540, 188.400], ["M9", 36.540, 192.400], ["M9", 36.540, 196.400], ["M9", 36.540, 200.400],
  ["M9", 108.540, 188.400], ["M9", 108.540, 192.400], ["M9", 108.540, 196.400], ["M9", 108.540, 200.400],
  ["M9", 115.740, 188.400], ["M9", 115.740, 192.400], ["M9", 115.740, 196.400], ["M9", 115.740, 200.400],
  ["M9", 122.940, 188.400], ["M9", 122.940, 192.400], ["M9", 122.940, 196.400], ["M9", 122.940, 200.400],
  ["M9", 194.940, 188.400], ["M9", 194.940, 192.400], ["M9", 194.940, 196.400], ["M9", 194.940, 200.400],
  ["M9", 202.140, 188.400], ["M9", 202.140, 192.400], ["M9", 202.140, 196.400], ["M9", 202.140, 200.400],
  ["M9", 209.340, 188.400], ["M9", 209.340, 192.400], ["M9", 209.340, 196.400], ["M9", 209.340, 200.400],
  ["M9", 65.340, 231.600], ["M9", 65.340, 235.600], ["M9", 65.340, 239.600], ["M9", 65.340, 243.600],
  ["M9", 72.540, 231.600], ["M9", 72.540, 235.600], ["M9", 72.540, 239.600], ["M9", 72.540, 243.600],
  ["M9", 79.740, 231.600], ["M9", 79.740, 235.600], ["M9", 79.740, 239.600], ["M9", 79.740, 243.600],
  ["M9", 151.740, 231.600], ["M9", 151.740, 235.600], ["M9", 151.740, 239.600], ["M9", 151.740, 243.600],
  ["M9", 158.940, 231.600], ["M9", 158.940, 235.600], ["M9", 158.940, 239.600], ["M9", 158.940, 243.600],
  ["M9", 166.140, 231.600], ["M9", 166.140, 235.600], ["M9", 166.140, 239.600], ["M9", 166.140, 243.600],
  ["M9", 238.140, 231.600], ["M9", 238.140, 235.600], ["M9", 238.140, 239.600], ["M9", 238.140, 243.600],
  ["M9", 245.340, 231.600], ["M9", 245.340, 235.600], ["M9", 245.340, 239.600], ["M9", 245.340, 243.600],
  ["M9", 252.540, 231.600], ["M9", 252.540, 235.600], ["M9", 252.540, 239.600], ["M9", 252.540, 243.600],
  ["M9", 22.140, 274.800], ["M9", 22.140, 278.800], ["M9", 22.140, 282.800], ["M9", 22.140, 286.800],
  ["M9", 29.340, 274.800], ["M9", 29.340, 278.800], ["M9", 29.340, 282.800], ["M9", 29.340, 286.800],
  ["M9", 36.540, 274.800], ["M9", 36.540, 278.800], ["M9", 36.540, 282.800], ["M9", 36.540, 286.800],
  ["M9", 108.540, 274.800], ["M9", 108.540, 278.800], ["M9", 108.540, 282.800], ["M9", 108.540, 286.800],
  ["M9", 115.740, 274.800], ["M9", 115.740, 278.800], ["M9", 115.740, 282.800], ["M9", 115.740, 286.800],
  ["M9", 122.940, 274.800], ["M9", 122.940, 278.800], ["M9", 122.940, 282.800], ["M9", 122.940, 286.800],
  ["M9", 194.940, 274.800], ["M9", 194.940, 278.800], ["M9", 194.940, 282.800], ["M9", 194.940, 286.800],
  ["M9", 202.140, 274.800], ["M9", 202.140, 278.800], ["M9", 202.140, 282.800], ["M9", 202.140, 286.800],
  ["M9", 209.340, 274.800], ["M9", 209.340, 278.800], ["M9", 209.340, 282.800], ["M9", 209.340, 286.800],
  ["M9", 65.340, 318.000], ["M9", 65.340, 322.000], ["M9", 65.340, 326.000], ["M9", 65.340, 330.000],
  ["M9", 72.540, 318.000], ["M9", 72.540, 322.000], ["M9", 72.540, 326.000], ["M9", 72.540, 330.000],
  ["M9", 79.740, 318.000], ["M9", 79.740, 322.000], ["M9", 79.740, 326.000], ["M9", 79.740, 330.000],
  ["M9", 151.740, 318.000], ["M9", 151.740, 322.000], ["M9", 151.740, 326.000], ["M9", 151.740, 330.000],
  ["M9", 158.940, 318.000], ["M9", 158.940, 322.000], ["M9", 158.940, 326.000], ["M9", 158.940, 330.000],
  ["M9", 166.140, 318.000], ["M9", 166.140, 322.000], ["M9", 166.140, 326.000], ["M9", 166.140, 330.000],
  ["M9", 238.140, 318.000], ["M9", 238.140, 322.000], ["M9", 238.140, 326.000], ["M9", 238.140, 330.000],
  ["M9", 245.340, 318.000], ["M9", 245.340, 322.000], ["M9", 245.340, 326.000], ["M9", 245.340, 330.000],
  ["M9", 252.540, 318.000], ["M9", 252.540, 322.000], ["M9", 252.540, 326.000], ["M9", 252.540, 330.000],
  ["M9", 22.140, 361.200], ["M9", 22.140, 365.200], ["M9", 22.140, 369.200], ["M9", 22.140, 373.200],
  ["M9", 29.340, 361.200], ["M9", 29.340, 365.200], ["M9", 29.340, 369.200], ["M9", 29.340, 373.200],
  ["M9", 36.540, 361.200], ["M9", 36.540, 365.200], ["M9", 36.540, 369.200], ["M9", 36.540, 373.200],
  ["M9", 108.540, 361.200], ["M9", 108.540, 365.200], ["M9", 108.540, 369.200], ["M9", 108.540, 373.200],
  ["M9", 115.740, 361.200], ["M9", 115.740, 365.200], ["M9", 115.740, 369.200], ["M9", 115.740, 373.200],
  ["M9", 122.940, 361.200], ["M9", 122.940, 365.200], ["M9", 122.940, 369.200], ["M9", 122.940, 373.200],
  ["M9", 194.940, 361.200], ["M9", 194.940, 365.200], ["M9", 194.940, 369.200], ["M9", 194.940, 373.200],
  ["M9", 202.140, 361.200], ["M9", 202.140, 365.200], ["M9", 202.140, 369.200], ["M9", 202.140, 373.200],
  ["M9", 209.340, 361.200], ["M9", 209.340, 365.200], ["M9", 209.340, 369.200], ["M9", 209.340, 373.200],
  ["M9", 65.340, 404.400], ["M9", 65.340, 408.400], ["M9", 65.340, 412.400], ["M9", 65.340, 416.400],
  ["M9", 72.540, 404.400], ["M9", 72.540, 408.400], ["M9", 72.540, 412.400], ["M9", 72.540, 416.400],
  ["M9", 79.740, 404.400], ["M9", 79.740, 408.400], ["M9", 79.740, 412.400], ["M9", 79.740, 416.400],
  ["M9", 151.740, 404.400], ["M9", 151.740, 408.400], ["M9", 151.740, 412.400], ["M9", 151.740, 416.400],
  ["M9", 158.940, 404.400], ["M9", 158.940, 408.400], ["M9", 158.940, 412.400], ["M9", 158.940, 416.400],
  ["M9", 166.140, 404.400], ["M9", 166.140, 408.400], ["M9", 166.140, 412.400], ["M9", 166.140, 416.400],
  ["M9", 238.140, 404.400], ["M9", 238.140, 408.400], ["M9", 238.140, 412.400], ["M9", 238.140, 416.400],
  ["M9", 245.340, 404.400], ["M9", 245.340, 408.400], ["M9", 245.340, 412.400], ["M9", 245.340, 416.400],
  ["M9", 252.540, 404.400], ["M9", 252.540, 408.400], ["M9", 252.540, 412.400], ["M9", 252.540, 416.400],
]
sources.VSS = [
  ["M9", 62.140, 15.600], ["M9", 62.140, 19.600], ["M9", 62.140, 23.600], ["M9", 62.140, 27.600],
  ["M9", 69.340, 15.600], ["M9", 69.340, 19.600], ["M9", 69.340, 23.600], ["M9", 69.340, 27.600],
  ["M9", 76.540, 15.600], ["M9", 76.540, 19.600], ["M9", 76.540, 23.600], ["M9", 76.540, 27.600],
  ["M9", 148.540, 15.600], ["M9", 148.540, 19.600], ["M9", 148.540, 23.600], ["M9", 148.540, 27.600],
  ["M9", 155.740, 15.600], ["M9", 155.740, 19.600], ["M9", 155.740, 23.600], ["M9", 155.740, 27.600],
  ["M9", 162.940, 15.600], ["M9", 162.940, 19.600], ["M9", 162.940, 23.600], ["M9", 162.940, 27.600],
  ["M9", 234.940, 15.600], ["M9", 234.940, 19.600], ["M9", 234.940, 23.600], ["M9", 234.940, 27.600],
  ["M9", 242.140, 15.600], ["M9", 242.140, 19.600], ["M9", 242.140, 23.600], ["M9", 242.140, 27.600],
  ["M9", 249.340, 15.600], ["M9", 249.340, 19.600], ["M9", 249.340, 23.600], ["M9", 249.340, 27.600],
  ["M9", 18.940, 58.800], ["M9", 18.940, 62.800], ["M9", 18.940, 66.800], ["M9", 18.940, 70.800],
  ["M9", 26.140, 58.800], ["M9", 26.140, 62.800], ["M9", 26.140, 66.800], ["M9", 26.140, 70.800],
  ["M9", 33.340, 58.800], ["M9", 33.340, 62.800], ["M9", 33.340, 66.800], ["M9", 33.340, 70.800],
  ["M9", 105.340, 58.800], ["M9", 105.340, 62.800], ["M9", 105.340, 66.800], ["M9", 105.340, 70.800],
  ["M9", 112.540, 58.800], ["M9", 112.540, 62.800], ["M9", 112.540, 66.800], ["M9", 112.540, 70.800],
  ["M9", 119.740, 58.800], ["M9", 119.740, 62.800], ["M9", 119.740, 66.800], ["M9", 119.740, 70.800],
  ["M9", 191.740, 58.800], ["M9", 191.740, 62.800], ["M9", 191.740, 66.800], ["M9", 191.740, 70.800],
  ["M9", 198.940, 58.800], ["M9", 198.940, 62.800], ["M9", 198.940, 66.800], ["M9", 198.940, 70.800],
  ["M9", 206.140, 58.800], ["M9", 206.140, 62.800], ["M9", 206.140, 66.800], ["M9", 206.140, 70.800],
  ["M9", 62.140, 102.000], ["M9", 62.140, 106.000], ["M9", 62.140, 110.000], ["M9", 62.140, 114.000],
  ["M9", 69.340, 102.000], ["M9", 69.340, 106.000], ["M9", 69.340, 110.000], ["M9", 69.340, 114.000],
  ["M9", 76.540, 102.000], ["M9", 76.540, 106.000], ["M9", 76.540, 110.000], ["M9", 76.540, 114.000],
  ["M9", 148.540, 102.000], ["M9", 148.540, 106.000], ["M9", 148.540, 110.000], ["M9", 148.540, 114.000],
  ["M9", 155.740, 102.000], ["M9", 155.740, 106.000], ["M9", 155.740, 110.000], ["M9", 155.740, 114.000],
  ["M9", 162.940, 102.000], ["M9", 162.940, 106.000], ["M9", 162.940, 110.000], ["M9", 162.940, 114.000],
  ["M9", 234.940, 102.000], ["M9", 234.940, 106.000], ["M9", 234.940, 110.000], ["M9", 234.940, 114.000],
  ["M9", 242.140, 102.000], ["M9", 242.140, 106.000], ["M9", 242.140, 110.000], ["M9", 242.140, 114.000],
  ["M9", 249.340, 102.000], ["M9", 249.340, 106.000], ["M9", 249.340, 110.000], ["M9", 249.340, 114.000],
  ["M9", 18.940, 145.200], ["M9", 18.940, 149.200], ["M9", 18.940, 153.200], ["M9", 18.940, 157.200],
  ["M9", 26.140, 145.200], ["M9", 26.140, 149.200], ["M9", 26.140, 153.200], ["M9", 26.140, 157.200],
  ["M9", 33.340, 145.200], ["M9", 33.340, 149.200], ["M9", 33.340, 153.200], ["M9", 33.340, 157.200],
  ["M9", 105.340, 145.200], ["M9", 105.340, 149.200], ["M9", 105.340, 153.200], ["M9", 105.340, 157.200],
  ["M9", 112.540, 145.200], ["M9", 112.540, 149.200], ["M9", 112.540, 153.200], ["M9", 112.540, 157.200],
  ["M9", 119.740, 145.200], ["M9", 119.740, 149.200], ["M9", 119.740, 153.200], ["M9", 119.740, 157.200],
  ["M9", 191.740, 145.200], ["M9", 191.740, 149.200], ["M9", 191.740, 153.200], ["M9", 191.740, 157.200],
  ["M9", 198.940, 145.200], ["M9", 198.940, 149.200], ["M9", 198.940, 153.200], ["M9", 198.940, 157.200],
  ["M9", 206.140, 145.200], ["M9", 206.140, 149.200], ["M9", 206.140, 153.200], ["M9", 206.140, 157.200],
  ["M9", 62.140, 188.400], ["M9", 62.140, 192.400], ["M9", 62.140, 196.400], ["M9", 62.140, 200.400],
  ["M9", 69.340, 188.400], ["M9", 69.340, 192.400], ["M9", 69.340, 196.400], ["M9", 69.340, 200.400],
  ["M9", 76.540, 188.400], ["M9", 76.540, 192.400], ["M9", 76.540, 196.400], ["M9", 76.540, 200.400],
  ["M9", 148.540, 188.400], ["M9", 148.540, 192.400], ["M9", 148.540, 196.400], ["M9", 148.540, 200.400],
  ["M9", 155.740, 188.400], ["M9", 155.740, 192.400], ["M9", 155.740, 196.400], ["M9", 155.740, 200.400],
  ["M9", 162.940, 188.400], ["M9", 162.940, 192.400], ["M9", 162.940, 196.400], ["M9", 162.940, 200.400],
  ["M9", 234.940, 188.400], ["M9", 234.940, 192.400], ["M9", 234.940, 196.400], ["M9", 234.940, 200.400],
  ["M9", 242.140, 188.400], ["M9", 242.140, 192.400], ["M9", 242.140, 196.400], ["M9", 242.140, 200.400],
  ["M9", 249.340, 188.400], ["M9", 249.340, 192.400], ["M9", 249.340, 196.400], ["M9", 249.340, 200.400],
  ["M9", 18.940, 231.600], ["M9", 18.940, 235.600], ["M9", 18.940, 239.600], ["M9", 18.940, 243.600],
  ["M9", 26.140, 231.600], ["M9", 26.140, 235.600], ["M9", 26.140, 239.600], ["M9", 26.140, 243.600],
  ["M9", 33.340, 231.600], ["M9", 33.340, 235.600], ["M9", 33.340, 239.600], ["M9", 33.340, 243.600],
  ["M9", 105.340, 231.600], ["M9", 105.340, 235.600], ["M9", 105.340, 239.600], ["M9", 105.340, 243.600],
  ["M9", 112.540, 231.600], ["M9", 112.540, 235.600], ["M9", 112.540, 239.600], ["M9", 112.540, 243.600],
  ["M9", 119.740, 231.600], ["M9", 119.740, 235.600], ["M9", 119.740, 239.600], ["M9", 119.740, 243.600],
  ["M9", 191.740, 231.600], ["M9", 191.740, 235.600], ["M9", 191.740, 239.600], ["M9", 191.740, 243.600],
  ["M9", 198.940, 231.600], ["M9", 198.940, 235.600], ["M9", 198.940, 239.600], ["M9", 198.940, 243.600],
  ["M9", 206.140, 231.600], ["M9", 206.140, 235.600], ["M9", 206.140, 239.600], ["M9", 206.140, 243.600],
  ["M9", 62.140, 274.800], ["M9", 62.140, 278.800], ["M9", 62.140, 282.800], ["M9", 62.140, 286.800],
  ["M9", 69.340, 274.800], ["M9", 69.340, 278.800], ["M9", 69.340, 282.800], ["M9", 69.340, 286.800],
  ["M9", 76.540, 274.800], ["M9", 76.540, 278.800], ["M9", 76.540, 282.800], ["M9", 76.540, 286.800],
  ["M9", 148.540, 274.800], ["M9", 148.540, 278.800], ["M9", 148.540, 282.800], ["M9", 148.540, 286.800],
  ["M9", 155.740, 274.800], ["M9", 155.740, 278.800], ["M9", 155.740, 282.800], ["M9", 155.740, 286.800],
  ["M9", 162.940, 274.800], ["M9", 162.940, 278.800], ["M9", 162.940, 282.800], ["M9", 162.940, 286.800],
  ["M9", 234.940, 274.800], ["M9", 234.940, 278.800], ["M9", 234.940, 282.800], ["M9", 234.940, 286.800],
  ["M9", 242.140, 274.800], ["M9", 242.140, 278.800], ["M9", 242.140, 282.800], ["M9", 242.140, 286.800],
  ["M9", 249.340, 274.800], ["M9", 249.340, 278.800], ["M9", 249.340, 282.800], ["M9", 249.340, 286.800],
  ["M9", 18.940, 318.000], ["M9", 18.940, 322.000], ["M9", 18.940, 326.000], ["M9", 18.940, 330.000],
  ["M9", 26.140, 318.000], ["M9", 26.140, 322.000], ["M9", 26.140, 326.000], ["M9", 26.140, 330.000],
  ["M9", 33.340, 318.000], ["M9", 33.340, 322.000], ["M9", 33.340, 326.000], ["M9", 33.340, 330.000],
  ["M9", 105.340, 318.000], ["M9", 105.340, 322.000], ["M9", 105.340, 326.000], ["M9", 105.340, 330.000],
  ["M9", 112.540, 318.000], ["M9", 112.540, 322.000], ["M9", 112.540, 326.000], ["M9", 112.540, 330.000],
  ["M9", 119.740, 318.000], ["M9", 119.740, 322.000], ["M9", 119.740, 326.000], ["M9", 119.740, 330.000],
  ["M9", 191.740, 318.000], ["M9", 191.740, 322.000], ["M9", 191.740, 326.000], ["M9", 191.740, 330.000],
  ["M9", 198.940, 318.000], ["M9", 198.940, 322.000], ["M9", 198.940, 326.000], ["M9", 198.940, 330.000],
  ["M9", 206.140, 318.000], ["M9", 206.140, 322.000], ["M9", 206.140, 326.000], ["M9", 206.140, 330.000],
  ["M9", 62.140, 361.200], ["M9", 62.140, 365.200], ["M9", 62.140, 369.200], ["M9", 62.140, 373.200],
  ["M9", 69.340, 361.200], ["M9", 69.340, 365.200], ["M9", 69.340, 369.200], ["M9", 69.340, 373.200],
  ["M9", 76.540, 361.200], ["M9", 76.540, 365.200], ["M9", 76.540, 369.200], ["M9", 76.540, 373.200],
  ["M9", 148.540, 361.200], ["M9", 148.540, 365.200], ["M9", 148.540, 369.200], ["M9", 148.540, 373.200],
  ["M9", 155.740, 361.200], ["M9", 155.740, 365.200], ["M9", 155.740, 369.200], ["M9", 155.740, 373.200],
  ["M9", 162.940, 361.200], ["M9", 162.940, 365.200], ["M9", 162.940, 369.200], ["M9", 162.940, 373.200],
  ["M9", 234.940, 361.200], ["M9", 234.940, 365.200], ["M9", 234.940, 369.200], ["M9", 234.940, 373.200],
  ["M9", 242.140, 361.200], ["M9", 242.140, 365.200], ["M9", 242.140, 369.200], ["M9", 242.140, 373.200],
  ["M9", 249.340, 361.200], ["M9", 249.340, 365.200], ["M9", 249.340, 369.200], ["M9", 249.340, 373.200],
  ["M9", 18.940, 404.400], ["M9", 18.940, 408.400], ["M9", 18.940, 412.400], ["M9", 18.940, 416.400],
  ["M9", 26.140, 404.400], ["M9", 26.140, 408.400], ["M9", 26.140, 412.400], ["M9", 26.140, 416.400],
  ["M9", 33.340, 404.400], ["M9", 33.340, 408.400], ["M9", 33.340, 412.400], ["M9", 33.340, 416.400],
  ["M9", 105.340, 404.400], ["M9", 105.340, 408.400], ["M9", 105.340, 412.400], ["M9", 105.340, 416.400],
  ["M9", 112.540, 404.400], ["M9", 112.540, 408.400], ["M9", 112.540, 412.400], ["M9", 112.540, 416.400],
  ["M9", 119.740, 404.400], ["M9", 119.740, 408.400], ["M9", 119.740, 412.400], ["M9", 119.740, 416.400],
  ["M9", 191.740, 404.400], ["M9", 191.740, 408.400], ["M9", 191.740, 412.400], ["M9", 191.740, 416.400],
  ["M9", 198.940, 404.400], ["M9", 198.940, 408.400], ["M9", 198.940, 412.400], ["M9", 198.940, 416.400],
  ["M9", 206.140, 404.400], ["M9", 206.140, 408.400], ["M9", 206.140, 412.400], ["M9", 206.140, 416.400],
]
# --- end of bump feed points ---
