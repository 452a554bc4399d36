#!/bin/bash
# Unit tests of mlse_tile at several survivor depths, plus the assertion checks
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/tile-rtl/tests
jobs=${JOBS:-2}
mkdir -p "$out"
cd "$root"

rtl="rtl/mlse_clock_gate.sv rtl/mlse_window_ctrl.sv rtl/mlse_tile_config.sv rtl/mlse_bmu.sv
     rtl/mlse_acs.sv rtl/mlse_srf.sv rtl/mlse_traceback.sv rtl/mlse_tile.sv"
tests="test=random,seed=1 test=random,seed=2 test=channel,seed=3 test=wrap,seed=4
       test=squarer,seed=5 test=reset,seed=6"
failures=0

# build NAME DEPTH [SED_ON_PKG [FILE SED_ON_FILE]]
build() {
  local name=$1 depth=$2 pkg_edit=${3:-} file=${4:-} file_edit=${5:-}
  local dir=$out/$name
  mkdir -p "$dir"
  sed -e "s/localparam int SRF_DEPTH = [0-9]*;/localparam int SRF_DEPTH = $depth;/" \
      ${pkg_edit:+-e "$pkg_edit"} rtl/mlse_pkg.sv > "$dir/mlse_pkg.sv"
  local sources=""
  for f in $rtl; do
    if [ -n "$file" ] && [ "$f" = "$file" ]; then
      sed -e "$file_edit" "$f" > "$dir/$(basename "$f")"
      cmp -s "$f" "$dir/$(basename "$f")" && { echo "edit of $f changed nothing"; exit 1; }
      sources="$sources $dir/$(basename "$f")"
    else
      sources="$sources $f"
    fi
  done
  if [ -n "$pkg_edit" ] && cmp -s <(sed -e "s/localparam int SRF_DEPTH = [0-9]*;/localparam int SRF_DEPTH = $depth;/" rtl/mlse_pkg.sv) "$dir/mlse_pkg.sv"; then
    echo "edit of the package changed nothing"
    exit 1
  fi
  verilator --binary --timing --timescale 1ns/1ps --x-initial unique -Wno-fatal -j "$jobs" --top-module mlse_tile_tb -Mdir "$dir/obj" \
    -o sim "$dir/mlse_pkg.sv" sim/ICGx1_ASAP7_75t_L.v $sources tests/tile/mlse_tile_tb.sv \
    > "$dir/build.log" 2>&1 || { echo "$name: build failed, see $dir/build.log"; exit 1; }
}

# run NAME TEST [START]: passes when the run prints BENCH PASS and no error.
# Every flop starts from a random value, drawn from START (default 1).
run() {
  local name=$1 test=$2 start=${3:-1}
  local log=$out/$name/${test//[=,]/_}_start$start.log
  "$out/$name/obj/sim" $(echo "+$test" | sed 's/,/ +/g') +verilator+rand+reset+2 \
    +verilator+seed+$start > "$log" 2>&1
  local status=$?
  grep -q "BENCH FAIL\|%Error" "$log" && status=1
  grep -q "^BENCH PASS" "$log" || status=1
  echo "$log"
  return $status
}

# 52 is the smallest depth with L = 28, so its last row has no spare edge.
for depth in 40 48 52 64; do
  build "s$depth" $depth
  for test in $tests; do
    if log=$(run "s$depth" "$test" $((depth + ${#test}))); then
      echo "PASS S=$depth $test  $(grep -h '^emissions' "$log")"
    else
      echo "FAIL S=$depth $test  (log $log)"
      failures=$((failures + 1))
    fi
  done
done

# A convergence depth one step too long must trip the DR-2 assertion.
for depth in 40 48; do
  build "s${depth}_long" $depth \
    's/localparam int CONVERGENCE_DEPTH = convergence_depth(SRF_DEPTH);/localparam int CONVERGENCE_DEPTH = convergence_depth(SRF_DEPTH) + 4;/'
  if log=$(run "s${depth}_long" "test=channel,seed=3"); then
    echo "FAIL S=$depth with L+4: the run passed"
    failures=$((failures + 1))
  elif grep -q "overwritten before the trace has read it" "$log"; then
    echo "PASS S=$depth with L+4: DR-2 assertion fired"
  else
    echo "FAIL S=$depth with L+4: failed without the DR-2 assertion (log $log)"
    failures=$((failures + 1))
  fi
done

# Closing the traceback gate one cycle early must trip the DR-5 assertion.
build "s48_early_gate" 48 "" rtl/mlse_window_ctrl.sv \
  's/localparam int TRACE_LAST_CYCLE = TILE_DEC_OFFSET + 48 + 3 - 1;/localparam int TRACE_LAST_CYCLE = TILE_DEC_OFFSET + 48 + 3 - 2;/'
if log=$(run "s48_early_gate" "test=channel,seed=3"); then
  echo "FAIL early traceback gate: the run passed"
  failures=$((failures + 1))
elif grep -q "traceback active while its clock gate is closed" "$log"; then
  echo "PASS early traceback gate: DR-5 assertion fired"
else
  echo "FAIL early traceback gate: failed without the DR-5 assertion (log $log)"
  failures=$((failures + 1))
fi

# Either bound of the traceback gate stuck true opens it in idle cycles, which
# no output shows, so the gate schedule check must fire.
for bound in lower upper; do
  if [ $bound = lower ]; then
    edit="s/assign trace_enable = cycle >= 8'(TRACE_START_CYCLE) \&\&/assign trace_enable = 1'b1 \&\&/"
  else
    edit="s/\&\& cycle <= 8'(TRACE_LAST_CYCLE);/\&\& 1'b1;/"
  fi
  build "s48_gate_${bound}_open" 48 "" rtl/mlse_window_ctrl.sv "$edit"
  if log=$(run "s48_gate_${bound}_open" "test=channel,seed=3"); then
    echo "FAIL traceback gate without its $bound bound: the run passed"
    failures=$((failures + 1))
  elif grep -q "traceback clock gate off its schedule" "$log"; then
    echo "PASS traceback gate without its $bound bound: schedule check fired"
  else
    echo "FAIL traceback gate without its $bound bound: failed without the schedule check (log $log)"
    failures=$((failures + 1))
  fi
done

# DR-11: without the reset in its gate enable, a trace left busy at power-up
# survives the reset. Some of these random starts must show it, by the DR-5
# check or by the read-port check, which fires in the same cycle.
build "s48_gate_without_reset" 48 "" rtl/mlse_traceback.sv \
  's/\.enable      (enable || reset),/.enable      (enable),/'
caught=0
for start in 1 2 3 4 5 6; do
  log=$(run "s48_gate_without_reset" "test=channel,seed=3" $start) || \
    { grep -q "traceback active while its clock gate is closed\|SRF read port" "$log" && caught=$((caught + 1)); }
done
if [ $caught -gt 0 ]; then
  echo "PASS traceback gate without reset: caught from $caught of 6 random starts"
else
  echo "FAIL traceback gate without reset: no random start caught it"
  failures=$((failures + 1))
fi

# Four-state run in Icarus, which prints a failed assertion as ERROR and goes on
xcheck() {
  local name=$1
  shift
  mkdir -p "$out/$name"
  iverilog -g2012 -o "$out/$name/xcheck.vvp" -s mlse_tile_xcheck_tb rtl/mlse_pkg.sv \
    sim/ICGx1_ASAP7_75t_L.v "$@" tests/tile/mlse_tile_xcheck_tb.sv > "$out/$name/xcheck_build.log" 2>&1 \
    || { echo "$name: Icarus build failed"; exit 1; }
  vvp -n "$out/$name/xcheck.vvp" > "$out/$name/xcheck.log" 2>&1
  grep -q "^BENCH PASS" "$out/$name/xcheck.log" && ! grep -q "BENCH FAIL\|ERROR" "$out/$name/xcheck.log"
}

if xcheck icarus $rtl; then
  echo "PASS four-state run in Icarus"
else
  echo "FAIL four-state run in Icarus (log $out/icarus/xcheck.log)"
  failures=$((failures + 1))
fi

mkdir -p "$out/icarus_counter_without_reset"
sed 's/      cycle <= IDLE;/      cycle <= cycle;/' rtl/mlse_window_ctrl.sv \
  > "$out/icarus_counter_without_reset/mlse_window_ctrl.sv"
if xcheck icarus_counter_without_reset ${rtl/rtl\/mlse_window_ctrl.sv/$out\/icarus_counter_without_reset\/mlse_window_ctrl.sv}; then
  echo "FAIL four-state run with the window counter unreset: the run passed"
  failures=$((failures + 1))
else
  echo "PASS four-state run with the window counter unreset: failed as it should"
fi

if [ $failures -ne 0 ]; then
  echo "TILE TESTS FAIL ($failures)"
  exit 1
fi
echo "TILE TESTS PASS"
