#!/usr/bin/env bash
# Specification targets outside sign-off, on the tile and top layouts and the bench's workload run
set -u

cd "$(dirname "$0")/.."
tile=build/flow/tile/results/asap7/mlse_tile/base/6_final.odb
top=build/flow/top/results/asap7/mlse_top/base/6_final.odb
bench=build/verif/bench/workload.log
out=build/targets

usage() {
  echo "usage: $0 [--tile ODB] [--top ODB] [--bench LOG] [--out DIR]" >&2
  echo "TARGETS FAIL"
  exit 2
}

while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || usage
  case $1 in
    --tile) tile=$2; shift 2 ;;
    --top) top=$2; shift 2 ;;
    --bench) bench=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) usage ;;
  esac
done
mkdir -p "$out"

failed=0
row() {
  printf '%-10s %-24s %-34s %-16s %s\n' "$@"
  [ "$5" != FAIL ] || failed=1
}

# Layouts, the tile first, because chains at the top run through the tiles
tile_chains=
for level in mlse_tile mlse_top; do
  database=$tile
  [ $level = mlse_top ] && database=$top
  log=$out/$level.log
  rm -f "$log"
  if ! command -v openroad > /dev/null; then
    row $level layout "no openroad on PATH" "" FAIL
    continue
  fi
  if [ ! -s "$database" ]; then
    row $level layout "no $database" "" FAIL
    continue
  fi
  TARGETS_DATABASE=$database TARGETS_TILE_CHAINS=$tile_chains \
    timeout 900 openroad -no_init -exit scripts/targets.tcl > "$log" 2>&1
  status=$?
  grep '^TARGET ' "$log" | sed 's/^TARGET //'
  grep -q '^TARGET .* FAIL$' "$log" && failed=1
  if ! grep -q "^TARGETS $level done" "$log"; then
    row $level layout "openroad exit $status, incomplete" "see $log" FAIL
  elif [ $status -ne 0 ] && ! grep -q '^TARGET .* FAIL$' "$log"; then
    row $level layout "openroad exit $status" "see $log" FAIL
  fi
  if [ $level = mlse_tile ]; then
    tile_chains=$(awk '$1 == "CHAIN" { printf "%s {%s %s} ", $3, $4, $5 }' "$log")
  fi
done

# SLVT share of the whole macro, with every tile counted
read -r tile_slvt tile_cells _ <<< "$(awk '$1 == "CELLS" && $2 == "mlse_tile" { print $4, $6, $8 }' "$out/mlse_tile.log" 2> /dev/null)"
read -r top_slvt top_cells tiles <<< "$(awk '$1 == "CELLS" && $2 == "mlse_top" { print $4, $6, $8 }' "$out/mlse_top.log" 2> /dev/null)"
if [ -n "${tile_cells:-}" ] && [ -n "${top_cells:-}" ] && [ "${tiles:-0}" -gt 0 ]; then
  slvt=$((top_slvt + tiles * tile_slvt))
  cells=$((top_cells + tiles * tile_cells))
  share=$(awk -v slvt=$slvt -v cells=$cells 'BEGIN { printf "%.1f", 100 * slvt / cells }')
  verdict=$(awk -v share="$share" 'BEGIN { print share <= 28 ? "PASS" : "FAIL" }')
  row macro "SLVT share" "$share% ($slvt of $cells)" "at most 28%" "$verdict"
else
  row macro "SLVT share" "no cell counts" "at most 28%" FAIL
fi

# Latency measured by the bench, against LATENCY of the package
if ! command -v iverilog > /dev/null || ! command -v vvp > /dev/null; then
  row bench latency "no iverilog or vvp on PATH" "" FAIL
elif [ ! -s "$bench" ]; then
  row bench latency "no $bench" "" FAIL
else
  last=$(grep -v '^- ' "$bench" | grep -v '^\s*$' | tail -n 1)
  if [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$bench"; then
    row bench "workload run" "${last:-no verdict}" "BENCH PASS" FAIL
  fi

  printf 'module show;\n  import mlse_pkg::*;\n  initial $display("LATENCY %%0d", LATENCY);\nendmodule\n' \
    > "$out/latency.sv"
  package=$(iverilog -g2012 -o "$out/latency.vvp" rtl/mlse_pkg.sv "$out/latency.sv" 2>&1 &&
            vvp -n "$out/latency.vvp" | awk '$1 == "LATENCY" { print $2 }')

  latency=$(awk '$1 == "FIGURE" && $2 == "latency_cycles" { print $3 }' "$bench")
  spread=$(awk '$1 == "FIGURE" && $2 == "latency_spread_cycles" { print $3 }' "$bench")
  if ! [[ $latency =~ ^[0-9]+$ ]]; then
    row bench "latency" "unreadable: '$latency'" "at most 256" FAIL
  else
    row bench "latency" "$latency cycles" "at most 256" "$([ "$latency" -le 256 ] && echo PASS || echo FAIL)"
    if [[ $package =~ ^[0-9]+$ ]]; then
      row bench "latency against LATENCY" "$latency against $package" "equal" \
        "$([ "$latency" -eq "$package" ] && echo PASS || echo FAIL)"
    else
      row bench "latency against LATENCY" "LATENCY unreadable: '$package'" "equal" FAIL
    fi
  fi
  if ! [[ $spread =~ ^[0-9]+$ ]]; then
    row bench "latency spread" "unreadable: '$spread'" "0" FAIL
  else
    row bench "latency spread" "$spread cycles" "0" "$([ "$spread" -eq 0 ] && echo PASS || echo FAIL)"
  fi
fi

if [ $failed -ne 0 ]; then
  echo "TARGETS FAIL"
  exit 1
fi
echo "TARGETS PASS"
