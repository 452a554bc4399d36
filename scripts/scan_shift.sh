#!/usr/bin/env bash
# Scan shift simulation of the stitched tile and top netlists (Icarus)
set -u -o pipefail

cd "$(dirname "$0")/.."
root=$(pwd)
build=${VERIF_BUILD:-build/verif}/scan
[[ $build = /* ]] || build=$root/$build
flow_home=${FLOW_HOME:-/opt/orfs/flow}
stage=${SCAN_STAGE:-3_place}
tile_db=${TILE_DB:-build/flow/tile/results/asap7/mlse_tile/base/$stage.odb}
top_db=${TOP_DB:-build/flow/top/results/asap7/mlse_top/base/$stage.odb}
seconds=${SCAN_SECONDS:-1800}

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

case "${1:-all}" in
  tile) levels=(tile) ;;
  top) levels=(top) ;;
  all) levels=(tile top) ;;
  *) fail "unknown level ${1}, expected tile, top or all" ;;
esac
with_top=0
[ "${levels[-1]}" = top ] && with_top=1

for tool in openroad iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
kit=$flow_home/platforms/asap7/verilog/stdcell
[ -d "$kit" ] || fail "no ASAP7 cell models in $kit"
for file in rtl/mlse_pkg.sv sim/ICGx1_ASAP7_75t_L.v sim/fakeram7_128x64.sv "$tile_db"; do
  [ -f "$file" ] || fail "$file not found"
done
if [ $with_top -eq 1 ]; then
  [ -f "$top_db" ] || fail "$top_db not found"
fi
mkdir -p "$build"

# Netlists from the databases
# The top keeps each tile as a macro, so the tile's own netlist stands in
# for all eight instances.
netlist() {
  local database=$1 out=$2
  SCAN_DB=$database SCAN_NETLIST=$out timeout 600 openroad -no_init -no_splash -exit \
    scripts/scan_netlist.tcl > "$out.log" 2>&1 || fail "netlist of $database, see $out.log"
  [ -s "$out" ] || fail "no netlist from $database"
}

netlists=("$build/mlse_tile.v")
netlist "$tile_db" "$build/mlse_tile.v"
echo "tile netlist from $tile_db ($(date -r "$tile_db" '+%F %T'))"
if [ $with_top -eq 1 ]; then
  netlists+=("$build/mlse_top.v")
  netlist "$top_db" "$build/mlse_top.v"
  echo "top netlist from $top_db ($(date -r "$top_db" '+%F %T'))"
fi

# Kit models, renamed to the flavours the netlists use
python3 scripts/cell_models.py --kit "$kit" --netlist "${netlists[@]}" \
  --skip ICGx1_ASAP7_75t_L --out "$build/cells.v" > "$build/cells.log" 2>&1 \
  || fail "cell models: $(tail -n 1 "$build/cells.log")"

# Simulation of each level
failed=0
for level in "${levels[@]}"; do
  sources=(rtl/mlse_pkg.sv sim/ICGx1_ASAP7_75t_L.v "$build/cells.v" "$build/mlse_tile.v")
  defines=()
  if [ "$level" = top ]; then
    sources+=(sim/fakeram7_128x64.sv "$build/mlse_top.v")
    defines=(-DMLSE_SCAN_TOP)
  fi
  sources+=(tests/scan/mlse_scan_shift_tb.sv)

  if ! iverilog -g2012 "${defines[@]}" -s mlse_scan_shift_tb -o "$build/$level.vvp" \
         "${sources[@]}" > "$build/$level.build.log" 2>&1; then
    grep -m 10 -i error "$build/$level.build.log"
    fail "$level build, see $build/$level.build.log"
  fi

  # Scan flops of the level, each tile counted once for every instance
  flops=$(grep -c -E '^\s*SDF[HL]x[0-9]+_ASAP7_75t_' "$build/mlse_$level.v")
  if [ "$level" = top ]; then
    tile_flops=$(grep -c -E '^\s*SDF[HL]x[0-9]+_ASAP7_75t_' "$build/mlse_tile.v")
    tiles=$(grep -c -E '^\s*mlse_tile\s' "$build/mlse_top.v")
    flops=$((flops + tiles * tile_flops))
  fi

  timeout "$seconds" vvp -n "$build/$level.vvp" +scan_flops="$flops" > "$build/$level.log" 2>&1
  status=$?
  sed -n "s/^chain/$level chain/p; s/^FAIL/$level FAIL/p" "$build/$level.log"
  if [ $status -ne 0 ]; then
    echo "$level: simulation ended with status $status, see $build/$level.log"
    failed=1
  elif ! grep -q '^SCAN SHIFT PASS' "$build/$level.log" || grep -q 'FAIL' "$build/$level.log"; then
    echo "$level: $(grep -m 1 '^SCAN SHIFT' "$build/$level.log" || echo 'no result')"
    failed=1
  else
    echo "$level: $(grep '^SCAN SHIFT PASS' "$build/$level.log")"
  fi
done

[ $failed -eq 0 ] || fail "see $build"
echo "SCAN SHIFT PASS"
