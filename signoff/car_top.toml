# car_top as built from the frozen RTL: release 1.0 with spare cells
include = ["signoff/car_top.limits.toml", "signoff/car_top_common.toml"]
design = "design.json"
patience = 2

[files]
synth = "build/car_top/synth/car_top.v"
def = "build/car_top/flow/results/asap7/car_top/base/6_final.def"
gds = "build/car_top/flow/results/asap7/car_top/base/6_final.gds"
