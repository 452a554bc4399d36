#!/usr/bin/env bash
# Four-state run of the mlse_top RTL in Icarus: no control output unknown after reset
set -u -o pipefail

cd "$(dirname "$0")/.."
build=${VERIF_BUILD:-build/verif}/four_state
seconds=${FOUR_STATE_SECONDS:-600}

fail() {
  echo "FOUR STATE FAIL: $*"
  exit 1
}

for tool in iverilog vvp timeout python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
mkdir -p "$build"

# The package goes first, because every other file imports it.
sources=(rtl/mlse_pkg.sv sim/ICGx1_ASAP7_75t_L.v sim/fakeram7_128x64.sv)

# RTL, or with --netlist the synthesized netlists of both levels, which
# spread an unknown where an RTL if or case would pick a branch
if [ "${1:-}" = --netlist ]; then
  shift
  tile_netlist=build/flow/tile/results/asap7/mlse_tile/base/1_2_yosys.v
  top_netlist=build/flow/top/results/asap7/mlse_top/base/1_2_yosys.v
  kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
  for file in "$tile_netlist" "$top_netlist"; do
    [ -f "$file" ] || fail "$file not found"
  done
  python3 scripts/cell_models.py --kit "$kit" --netlist "$tile_netlist" "$top_netlist" \
    --skip ICGx1_ASAP7_75t_L --out "$build/cells.v" > "$build/cells.log" 2>&1 \
    || fail "cell models: $(tail -n 1 "$build/cells.log")"
  sources+=("$build/cells.v" "$tile_netlist" "$top_netlist")
else
  for file in rtl/*.sv; do
    [ "$file" = rtl/mlse_pkg.sv ] || sources+=("$file")
  done
fi
sources+=(tests/top/mlse_top_xcheck_tb.sv)
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "$file not found"
done

# Icarus makes a process sensitive to a whole array where a constant select
# would do, and says so for every instance. That costs time only.
iverilog -g2012 -s mlse_top_xcheck_tb -o "$build/top.vvp" "${sources[@]}" > "$build/build.log" 2>&1
status=$?
problems=$(grep -v 'constant selects in always_' "$build/build.log" | grep -E -m 10 ': (error|sorry)')
if [ $status -ne 0 ] || [ -n "$problems" ]; then
  echo "$problems"
  fail "build, see $build/build.log"
fi

# Arguments pass on as plusargs (+core_reset_cycles=0 leaves the core reset out)
timeout "$seconds" vvp -n "$build/top.vvp" "$@" > "$build/run.log" 2>&1
status=$?
grep -v '^VCD\|\$finish called' "$build/run.log" | head -n 40

# Icarus prints a failed assertion or $error as ERROR and carries on.
if [ $status -ne 0 ]; then
  fail "simulation ended with status $status, see $build/run.log"
fi
if grep -q 'BENCH FAIL\|ERROR' "$build/run.log" || ! grep -q '^BENCH PASS' "$build/run.log"; then
  fail "see $build/run.log"
fi
echo "FOUR STATE PASS"
