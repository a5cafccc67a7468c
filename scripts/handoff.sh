#!/bin/bash
# Hand-off views of both levels, gathered under build/handoff
set -euo pipefail

for level in car_tile car_top; do
  mkdir -p "$HANDOFF/$level"
done

# tile
out=$HANDOFF/car_tile
cp "$TILE_RESULTS/6_final.gds" "$out/car_tile.gds"
cp "$TILE_RESULTS/6_final.v" "$out/car_tile.v"
cp "$TILE_RESULTS/6_final.spef" "$out/car_tile.spef"
for corner in ss tt ff; do
  cp "$TILE/views/car_tile_$corner.lib" "$out/car_tile_$corner.lib"
done
cp "$TILE/views/car_tile.lef" "$out/car_tile.lef"
cp "$TILE/views/insertion.txt" "$out/car_tile_insertion.txt"
python3 "$PROJECT_DIR/scripts/pin_order.py" "$out/car_tile.lef" > "$out/car_tile_pins.csv"

# top
out=$HANDOFF/car_top
cp "$TOP_RESULTS/6_final.gds" "$out/car_top.gds"
cp "$TOP_RESULTS/6_final.v" "$out/car_top.v"
cp "$TOP_RESULTS/6_final.spef" "$out/car_top.spef"
for corner in ss tt ff; do
  cp "$TOP/views/car_top_$corner.lib" "$out/car_top_$corner.lib"
done
cp "$TOP/views/car_top.lef" "$out/car_top.lef"

# constraints of both levels, by mode
for level in car_tile car_top; do
  for mode in func shift; do
    cp "$PROJECT_DIR/constraints/${level}_$mode.sdc" "$HANDOFF/$level/${level}_$mode.sdc"
  done
done

# flat timing reports, when the flat timing run has written them
if [ ! -d "$HANDOFF/flat" ]; then
  echo "handoff: no flat timing reports in $HANDOFF/flat (run make flat-timing)" >&2
  exit 1
fi

find "$HANDOFF" -type f | sort
