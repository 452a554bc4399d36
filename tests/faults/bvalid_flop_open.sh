#!/usr/bin/env bash
# deliberate test bug: the D pin of the s_axil_bvalid flop is left open in the
# synthesized top netlist, so that the flop is never reset
set -eu

netlist=${1:-build/flow/top/results/asap7/mlse_top/base/1_2_yosys.v}
pattern='^\s*DFFHQNx[0-9]+_ASAP7_75t_[A-Z]+ \\s_axil_bvalid\$_'
[ "$(grep -c -E "$pattern" "$netlist")" -eq 1 ] || { echo "no single s_axil_bvalid flop in $netlist"; exit 1; }
sed -i -E "/$pattern/,/\);/ s/\.D\([^)]*\)/.D()/" "$netlist"
grep -A 4 -E "$pattern" "$netlist"
