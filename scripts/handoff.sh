#!/bin/bash
# Hand-off views of both levels, gathered under build/handoff
set -euo pipefail

fail() {
  echo "handoff: $*" >&2
  exit 1
}

need() {
  local file
  for file in "$@"; do
    [ -s "$file" ] || fail "missing $file"
  done
}

platform=$FLOW_HOME/platforms/asap7
top_signoff=${TOP_SIGNOFF:-car_top}
fresh_views=$HANDOFF_WORK/car_tile_views
tables=$HANDOFF/tables

# inputs, sign-off's extraction included
need "$TILE_RESULTS"/6_final.{gds,def,v} "$TOP_RESULTS"/6_final.{gds,def,v}
need "$TILE"/views/car_tile.lef "$TILE"/views/car_tile_{ss,tt,ff}.lib "$TILE"/views/insertion.txt
need "$fresh_views"/car_tile.lef "$fresh_views"/car_tile_{ss,tt,ff}.lib "$fresh_views"/insertion_{ss,tt,ff}.txt
need "$TOP"/views/car_top.lef "$TOP"/views/car_top_{ss,tt,ff}.lib
need "$SIGNOFF"/{car_tile,$top_signoff}/parasitics/{SS,FF}.spef
need "$FLAT_OUT"/summary.txt "$FLAT_OUT"/{func,shift}_{slow,fast}_{setup,hold,tile_ports}.rpt
need "$FLAT_OUT"/map_latency.txt "$FLAT_OUT"/map_latency_summary.txt

# Sign-off's extraction must be of the layout at hand. The DEFs are compared
# without their comment lines, since a rebuild can give the same layout.
need "$SIGNOFF"/{car_tile,$top_signoff}/layout/final.def
for run in car_tile $top_signoff; do
  results=$TILE_RESULTS
  [ "$run" = "$top_signoff" ] && results=$TOP_RESULTS
  cmp -s <(grep -v '^#' "$SIGNOFF/$run/layout/final.def") <(grep -v '^#' "$results/6_final.def") \
    || fail "$SIGNOFF/$run/layout/final.def differs from $results/6_final.def, so sign-off has not run on this layout"
done

# The top was built with the tile's views in build/car_tile/views, so they
# must equal the ones just written from the final tile.
for file in car_tile.lef car_tile_ss.lib car_tile_tt.lib car_tile_ff.lib; do
  cmp -s <(sed 1d "$TILE/views/$file") <(sed 1d "$fresh_views/$file") \
    || fail "$TILE/views/$file differs from the final tile's, so the top was built with other views"
done
for corner in ss tt ff; do
  grep -qx "$(cat "$fresh_views/insertion_$corner.txt")" "$TILE/views/insertion.txt" \
    || fail "insertion delay at $corner differs from $TILE/views/insertion.txt"
done

rm -rf "$HANDOFF"
mkdir -p "$HANDOFF/car_tile" "$HANDOFF/car_top" "$HANDOFF/flat" "$tables"

# layout, abstract and netlist
for level in car_tile car_top; do
  results=$TILE_RESULTS
  views=$fresh_views
  run=$level
  if [ "$level" = car_top ]; then
    results=$TOP_RESULTS
    views=$TOP/views
    run=$top_signoff
  fi
  out=$HANDOFF/$level
  cp "$results/6_final.gds" "$out/$level.gds"
  cp "$results/6_final.v" "$out/$level.v"
  cp "$views/$level.lef" "$out/$level.lef"
  cp "$SIGNOFF/$run/parasitics/SS.spef" "$out/${level}_ss.spef"
  cp "$SIGNOFF/$run/parasitics/FF.spef" "$out/${level}_ff.spef"
done
cp "$TILE/views/insertion.txt" "$HANDOFF/car_tile/car_tile_insertion.txt"

# supply pins where integration connects
python3 "$PROJECT_DIR/scripts/lef_supplies.py" "$HANDOFF/car_tile/car_tile.lef" --require M6
python3 "$PROJECT_DIR/scripts/lef_supplies.py" "$HANDOFF/car_top/car_top.lef" --require M9

# standalone constraints of each mode, and the ports with SRAM paths
session() {
  local level=$1 mode=$2
  local log=$HANDOFF_WORK/${level}_$mode.log
  local macro_lefs macro_libs slow_lib="" fast_lib="" block_arcs=""
  if [ "$level" = car_tile ]; then
    macro_lefs="$platform/lef/fakeram_256x128.lef $platform/lef/fakeram_256x64.lef"
    macro_libs="$platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram_256x64.lib"
    netlist=$TILE_RESULTS/6_final.v
  else
    macro_lefs="$platform/lef/fakeram_256x128.lef $HANDOFF/car_tile/car_tile.lef"
    macro_libs="$platform/lib/NLDM/fakeram_256x128.lib"
    slow_lib=$fresh_views/car_tile_ss.lib
    fast_lib=$fresh_views/car_tile_ff.lib
    block_arcs=$HANDOFF_WORK/car_tile_sram_arcs.txt
    netlist=$TOP_RESULTS/6_final.v
  fi
  echo "handoff: $level $mode constraints"
  env HANDOFF_LEVEL="$level" HANDOFF_MODE="$mode" HANDOFF_LEFS="$macro_lefs" \
    HANDOFF_MACRO_LIBS="$macro_libs" HANDOFF_SLOW_LIB="$slow_lib" HANDOFF_FAST_LIB="$fast_lib" \
    HANDOFF_NETLIST="$netlist" HANDOFF_SLOW_SPEF="$HANDOFF/$level/${level}_ss.spef" \
    HANDOFF_FAST_SPEF="$HANDOFF/$level/${level}_ff.spef" HANDOFF_SDC="$PROJECT_DIR/constraints/${level}_$mode.sdc" \
    HANDOFF_OUT_SDC="$HANDOFF_WORK/${level}_$mode.sdc" HANDOFF_BLOCK_ARCS="$block_arcs" \
    HANDOFF_SRAM_ARCS="$HANDOFF_WORK/${level}_sram_arcs.txt" \
    $ROUTER "$PROJECT_DIR/scripts/handoff_level.tcl" > "$log" 2>&1 \
    || { tail -20 "$log"; fail "$level $mode session failed, see $log"; }
  python3 "$PROJECT_DIR/scripts/check_flow_log.py" "$log"
}

for level in car_tile car_top; do
  for mode in func shift; do
    session $level $mode
  done
done

# The SDCs must stand alone and read into a fresh timer without a message.
for level in car_tile car_top; do
  for variant in func_ss func_ff shift_ss shift_ff; do
    mode=${variant%_*}
    corner=SS
    [ "${variant#*_}" = ff ] && corner=FF
    if [ "$level" = car_tile ]; then
      libs="$platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram_256x64.lib"
    else
      libs="$platform/lib/NLDM/fakeram_256x128.lib $fresh_views/car_tile_$(echo $corner | tr A-Z a-z).lib"
    fi
    sdc=$HANDOFF/$level/${level}_$variant.sdc
    { echo "# $level, $mode mode at the ${variant#*_} corner (times in ps, loads in fF), budgets as numbers from the clock ports"
      cat "$HANDOFF_WORK/${level}_$variant.sdc"; } > "$sdc"
    if grep -nE '^[[:space:]]*source([[:space:]]|$)|/opt/' "$sdc"; then
      fail "$sdc still sources a file or names an installed path"
    fi
    log=$HANDOFF_WORK/readback_${level}_$variant.log
    env READBACK_LEVEL=$level READBACK_CORNER=$corner READBACK_LIBS="$libs" READBACK_NETLIST="$HANDOFF/$level/$level.v" READBACK_SDC="$sdc" \
      $TIMER "$PROJECT_DIR/scripts/sdc_readback.tcl" > "$log" 2>&1 || { tail -20 "$log"; fail "$sdc does not read back"; }
    grep -q "^readback: end" "$log" || fail "$sdc read back incompletely, see $log"
    messages=$(sed -n '/^readback: start/,/^readback: end/p' "$log" | sed '1d;$d')
    [ -z "$messages" ] || { echo "$messages"; fail "$sdc reads back with messages"; }
    echo "handoff: $sdc reads back clean ($(grep '^readback: [0-9]' "$log" | cut -d' ' -f2-))"
  done
done

# timing models with the SRAM arcs marked
for level in car_tile car_top; do
  views=$fresh_views
  [ "$level" = car_top ] && views=$TOP/views
  for corner in ss tt ff; do
    python3 "$PROJECT_DIR/scripts/mark_sram_arcs.py" "$views/${level}_$corner.lib" \
      "$HANDOFF_WORK/${level}_sram_arcs.txt" "$HANDOFF/$level/${level}_$corner.lib"
  done
done

# flat timing and map latency reports
cp "$FLAT_OUT"/summary.txt "$FLAT_OUT"/{func,shift}_{slow,fast}_{setup,hold,tile_ports}.rpt "$HANDOFF/flat/"
cp "$FLAT_OUT"/map_latency.txt "$FLAT_OUT"/map_latency_summary.txt "$HANDOFF/flat/"

# Tables that the repository keeps under doc/handoff must equal the built ones.
python3 "$PROJECT_DIR/scripts/pin_order.py" "$HANDOFF/car_tile/car_tile.lef" "$TOP_RESULTS/6_final.def" \
  --header "# generated by scripts/pin_order.py from the tile abstract and the tile placements in the routed top DEF" \
  --out "$tables/car_tile_pins.csv"
python3 "$PROJECT_DIR/scripts/port_budgets.py" \
  --level car_tile "$HANDOFF/car_tile/car_tile.lef" "$HANDOFF_WORK"/car_tile_{func,shift}.sdc \
  --level car_top "$HANDOFF/car_top/car_top.lef" "$HANDOFF_WORK"/car_top_{func,shift}.sdc \
  --header "# generated by scripts/port_budgets.py from constraints/car_tile_*.sdc and constraints/car_top_*.sdc as read on the routed layouts" \
  --out "$tables/port_budgets.csv"
stale=0
for table in car_tile_pins.csv port_budgets.csv; do
  if ! diff -q "$PROJECT_DIR/doc/handoff/$table" "$tables/$table" > /dev/null 2>&1; then
    echo "handoff: doc/handoff/$table differs from $tables/$table"
    diff "$PROJECT_DIR/doc/handoff/$table" "$tables/$table" | head -10 || true
    stale=1
  fi
done
[ "$stale" -eq 0 ] || fail "commit the tables from $tables to doc/handoff"

python3 "$PROJECT_DIR/scripts/manifest.py" "$HANDOFF" --run "$RUN" --project "$PROJECT_DIR" --out "$HANDOFF/manifest.csv"
du -ah "$HANDOFF" | sort -k2
