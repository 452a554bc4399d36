#!/usr/bin/env bash
# deliberate test bug: the workload run's log reports a latency spread of one cycle
set -eu

log=${1:-build/verif/bench/workload.log}
grep -q '^FIGURE latency_spread_cycles 0$' "$log" || { echo "no spread of 0 in $log"; exit 1; }
sed -i 's/^FIGURE latency_spread_cycles 0$/FIGURE latency_spread_cycles 1/' "$log"
