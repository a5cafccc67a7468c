include = "signoff/car_top.limits.toml"
design = "design.json"
patience = 2

[files]
synth = "build/car_top/synth/car_top.v"
def = "build/car_top/placed.def"

[[mode]]
name = "func"
sdc = ["constraints/car_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/car_top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "car_tile"
lef = "build/car_tile/views/car_tile.lef"
gds = "build/car_tile/flow/results/asap7/car_tile/base/6_final.gds"
lib = { slow = "build/car_tile/views/car_tile_ss.lib", typical = "build/car_tile/views/car_tile_tt.lib", fast = "build/car_tile/views/car_tile_ff.lib" }

# Every external port is driven and loaded as the tile's ports are. Ports
# that the specification gives no budget (scan, and every port in shift mode)
# keep at least the shortest functional one.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Bumps of each rail stand 50 um apart on the M9 straps. Each 16 um bump feeds
# its strap at three points under the bump.
[power]
sources.VDD = [
  ["M9", 12.5, 6.5], ["M9", 12.5, 12.5], ["M9", 12.5, 18.5], ["M9", 12.5, 56.5], ["M9", 12.5, 62.5], ["M9", 12.5, 68.5], ["M9", 12.5, 106.5], ["M9", 12.5, 112.5], ["M9", 12.5, 118.5], ["M9", 12.5, 156.5], ["M9", 12.5, 162.5], ["M9", 12.5, 168.5], ["M9", 12.5, 206.5], ["M9", 12.5, 212.5], ["M9", 12.5, 218.5], ["M9", 12.5, 256.5], ["M9", 12.5, 262.5], ["M9", 12.5, 268.5],
  ["M9", 62.5, 6.5], ["M9", 62.5, 12.5], ["M9", 62.5, 18.5], ["M9", 62.5, 56.5], ["M9", 62.5, 62.5], ["M9", 62.5, 68.5], ["M9", 62.5, 106.5], ["M9", 62.5, 112.5], ["M9", 62.5, 118.5], ["M9", 62.5, 156.5], ["M9", 62.5, 162.5], ["M9", 62.5, 168.5], ["M9", 62.5, 206.5], ["M9", 62.5, 212.5], ["M9", 62.5, 218.5], ["M9", 62.5, 256.5], ["M9", 62.5, 262.5], ["M9", 62.5, 268.5],
  ["M9", 112.5, 6.5], ["M9", 112.5, 12.5], ["M9", 112.5, 18.5], ["M9", 112.5, 56.5], ["M9", 112.5, 62.5], ["M9", 112.5, 68.5], ["M9", 112.5, 106.5], ["M9", 112.5, 112.5], ["M9", 112.5, 118.5], ["M9", 112.5, 156.5], ["M9", 112.5, 162.5], ["M9", 112.5, 168.5], ["M9", 112.5, 206.5], ["M9", 112.5, 212.5], ["M9", 112.5, 218.5], ["M9", 112.5, 256.5], ["M9", 112.5, 262.5], ["M9", 112.5, 268.5],
  ["M9", 162.5, 6.5], ["M9", 162.5, 12.5], ["M9", 162.5, 18.5], ["M9", 162.5, 56.5], ["M9", 162.5, 62.5], ["M9", 162.5, 68.5], ["M9", 162.5, 106.5], ["M9", 162.5, 112.5], ["M9", 162.5, 118.5], ["M9", 162.5, 156.5], ["M9", 162.5, 162.5], ["M9", 162.5, 168.5], ["M9", 162.5, 206.5], ["M9", 162.5, 212.5], ["M9", 162.5, 218.5], ["M9", 162.5, 256.5], ["M9", 162.5, 262.5], ["M9", 162.5, 268.5],
  ["M9", 212.5, 6.5], ["M9", 212.5, 12.5], ["M9", 212.5, 18.5], ["M9", 212.5, 56.5], ["M9", 212.5, 62.5], ["M9", 212.5, 68.5], ["M9", 212.5, 106.5], ["M9", 212.5, 112.5], ["M9", 212.5, 118.5], ["M9", 212.5, 156.5], ["M9", 212.5, 162.5], ["M9", 212.5, 168.5], ["M9", 212.5, 206.5], ["M9", 212.5, 212.5], ["M9", 212.5, 218.5], ["M9", 212.5, 256.5], ["M9", 212.5, 262.5], ["M9", 212.5, 268.5],
  ["M9", 262.5, 6.5], ["M9", 262.5, 12.5], ["M9", 262.5, 18.5], ["M9", 262.5, 56.5], ["M9", 262.5, 62.5], ["M9", 262.5, 68.5], ["M9", 262.5, 106.5], ["M9", 262.5, 112.5], ["M9", 262.5, 118.5], ["M9", 262.5, 156.5], ["M9", 262.5, 162.5], ["M9", 262.5, 168.5], ["M9", 262.5, 206.5], ["M9", 262.5, 212.5], ["M9", 262.5, 218.5], ["M9", 262.5, 256.5], ["M9", 262.5, 262.5], ["M9", 262.5, 268.5],
]
sources.VSS = [
  ["M9", 37.5, 31.5], ["M9", 37.5, 37.5], ["M9", 37.5, 43.5], ["M9", 37.5, 81.5], ["M9", 37.5, 87.5], ["M9", 37.5, 93.5], ["M9", 37.5, 131.5], ["M9", 37.5, 137.5], ["M9", 37.5, 143.5], ["M9", 37.5, 181.5], ["M9", 37.5, 187.5], ["M9", 37.5, 193.5], ["M9", 37.5, 231.5], ["M9", 37.5, 237.5], ["M9", 37.5, 243.5], ["M9", 37.5, 281.5], ["M9", 37.5, 287.5], ["M9", 37.5, 293.5],
  ["M9", 87.5, 31.5], ["M9", 87.5, 37.5], ["M9", 87.5, 43.5], ["M9", 87.5, 81.5], ["M9", 87.5, 87.5], ["M9", 87.5, 93.5], ["M9", 87.5, 131.5], ["M9", 87.5, 137.5], ["M9", 87.5, 143.5], ["M9", 87.5, 181.5], ["M9", 87.5, 187.5], ["M9", 87.5, 193.5], ["M9", 87.5, 231.5], ["M9", 87.5, 237.5], ["M9", 87.5, 243.5], ["M9", 87.5, 281.5], ["M9", 87.5, 287.5], ["M9", 87.5, 293.5],
  ["M9", 137.5, 31.5], ["M9", 137.5, 37.5], ["M9", 137.5, 43.5], ["M9", 137.5, 81.5], ["M9", 137.5, 87.5], ["M9", 137.5, 93.5], ["M9", 137.5, 131.5], ["M9", 137.5, 137.5], ["M9", 137.5, 143.5], ["M9", 137.5, 181.5], ["M9", 137.5, 187.5], ["M9", 137.5, 193.5], ["M9", 137.5, 231.5], ["M9", 137.5, 237.5], ["M9", 137.5, 243.5], ["M9", 137.5, 281.5], ["M9", 137.5, 287.5], ["M9", 137.5, 293.5],
  ["M9", 187.5, 31.5], ["M9", 187.5, 37.5], ["M9", 187.5, 43.5], ["M9", 187.5, 81.5], ["M9", 187.5, 87.5], ["M9", 187.5, 93.5], ["M9", 187.5, 131.5], ["M9", 187.5, 137.5], ["M9", 187.5, 143.5], ["M9", 187.5, 181.5], ["M9", 187.5, 187.5], ["M9", 187.5, 193.5], ["M9", 187.5, 231.5], ["M9", 187.5, 237.5], ["M9", 187.5, 243.5], ["M9", 187.5, 281.5], ["M9", 187.5, 287.5], ["M9", 187.5, 293.5],
  ["M9", 237.5, 31.5], ["M9", 237.5, 37.5], ["M9", 237.5, 43.5], ["M9", 237.5, 81.5], ["M9", 237.5, 87.5], ["M9", 237.5, 93.5], ["M9", 237.5, 131.5], ["M9", 237.5, 137.5], ["M9", 237.5, 143.5], ["M9", 237.5, 181.5], ["M9", 237.5, 187.5], ["M9", 237.5, 193.5], ["M9", 237.5, 231.5], ["M9", 237.5, 237.5], ["M9", 237.5, 243.5], ["M9", 237.5, 281.5], ["M9", 237.5, 287.5], ["M9", 237.5, 293.5],
  ["M9", 287.5, 31.5], ["M9", 287.5, 37.5], ["M9", 287.5, 43.5], ["M9", 287.5, 81.5], ["M9", 287.5, 87.5], ["M9", 287.5, 93.5], ["M9", 287.5, 131.5], ["M9", 287.5, 137.5], ["M9", 287.5, 143.5], ["M9", 287.5, 181.5], ["M9", 287.5, 187.5], ["M9", 287.5, 193.5], ["M9", 287.5, 231.5], ["M9", 287.5, 237.5], ["M9", 287.5, 243.5], ["M9", 287.5, 281.5], ["M9", 287.5, 287.5], ["M9", 287.5, 293.5],
]
