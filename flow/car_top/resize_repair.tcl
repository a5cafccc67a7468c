# Setup repair ahead of detailed placement
# The stock place stage buffers for slew only, which left the long wires from
# the tile pin corners to the south edge up to 70 ps late, so one setup pass
# runs here and detailed placement legalizes what it adds.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
