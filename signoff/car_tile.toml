include = "signoff/car_tile.limits.toml"
design = "designs/car_tile.json"

[files]
synth = "build/car_tile/synth/car_tile.v"
def = "build/car_tile/flow/results/asap7/car_tile/base/6_final.def"
gds = "build/car_tile/flow/results/asap7/car_tile/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/car_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/car_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Tile port budgets, derived in Anoa-CAR port budgets, against the mean clock
# arrival at the tile's registers.
[[timing.port]]
name = "*"
input_ns = [0.02, 0.54]
output_ns = [0.0, 0.54]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
