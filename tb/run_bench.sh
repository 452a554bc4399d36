#!/usr/bin/env bash
# Builds the mlse_tb bench with Verilator and runs every run, or those named
set -u

cd "$(dirname "$0")/.."
build=build/verif/bench
jobs=${JOBS:-4}
period_ns=${PERIOD_NS:-1.176}
mkdir -p "$build"

# The package goes first, because every other file imports it.
sources=(rtl/mlse_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/mlse_pkg.sv ] || sources+=("$file")
done
sources+=(sim/*.v sim/*.sv tb/mlse_tb.sv)

if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
       -j "$jobs" -Mdir "$build/obj" --top-module mlse_tb -o mlse_tb \
       "${sources[@]}" > "$build/build.log" 2>&1; then
  grep -m 20 '%Error' "$build/build.log"
  echo "BENCH FAIL build, see $build/build.log"
  exit 1
fi

if [ $# -gt 0 ]; then
  runs=("$@")
else
  mapfile -t runs < <(grep -v '^#' tests/cases/runs.txt)
fi

start=$(date +%s%N)
for run in "${runs[@]}"; do
  echo "$run"
done | xargs -P "$jobs" -I{} sh -c \
  "timeout 120 $build/obj/mlse_tb +test={} +period_ns=$period_ns > $build/{}.log 2>&1"
milliseconds=$((($(date +%s%N) - start) / 1000000))

passed=0
failed=0
for run in "${runs[@]}"; do
  last=$(grep -v '^- ' "$build/$run.log" | grep -v '^\s*$' | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$build/$run.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  printf '%-16s %s\n' "$run" "${last:-no output}"
done
printf 'wall time %d.%03d s with %d jobs\n' $((milliseconds / 1000)) $((milliseconds % 1000)) "$jobs"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
