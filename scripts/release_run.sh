#!/bin/bash
# Release run: the steps of 'make signoff' from a clean checkout with an
# empty build/, those that do not depend on each other side by side, each
# with its wall time, 'signoff run --release' at each level and 'make
# handoff'.
#
#   [HANDOFF_TILE_RUN=NAME HANDOFF_TOP_RUN=NAME] scripts/release_run.sh [LOG_FOLDER]
#                                              (default build/release)
#
# Every step runs; the last line of steps.txt counts the steps that failed,
# and the script exits 1 when any did. It refuses a checkout with changes
# or a build/ that holds results already.
set -u
cd "$(dirname "$0")/.."
out=$(realpath -m "${1:-build/release}")
if [ -n "$(git status --porcelain)" ]; then
  echo "FAIL the checkout has changes"; exit 1
fi
if [ -d build/flow ] || [ -d build/signoff ]; then
  echo "FAIL build/ holds results already"; exit 1
fi
mkdir -p "$out"
log=$out/steps.txt
echo "commit $(git rev-parse --short HEAD) start $(date -u +%FT%TZ)" > "$log"
step() {
  local name=$1; shift
  local start=$(date +%s)
  "$@" > "$out/$name.out" 2>&1
  local rc=$?
  echo "$name rc=$rc $(( $(date +%s) - start )) s end $(date -u +%T)" >> "$log"
  return $rc
}
release() {
  step release-$1 signoff run signoff/mlse_$1.toml --release -j 8 --out build/signoff/release-$1
}
# The tile to GDS and its views
step tile make --no-print-directory tile-final tile-abstract
# The tile's sign-off and release sign-off beside the top's flow and ECO.
# The sign-off steps run the recipes of 'make signoff-tile' and 'make
# signoff-top' without their prerequisites, which are built above: the
# top's ECO target starts again from the routed top every time it is made.
( step signoff-tile signoff run signoff/mlse_tile.toml -j 8; release tile ) &
tile_job=$!
step top make --no-print-directory top-eco
wait $tile_job
# The top's sign-off, its release sign-off (a run of every check of its
# own, into its own folder), the hand-off views and their checks, and the
# own checks that read only the layouts, side by side
( step scan-shift make --no-print-directory scan-shift
  step four-state make --no-print-directory four-state
  step targets make --no-print-directory targets ) &
checks_job=$!
release top &
release_job=$!
( step handoff-views make --no-print-directory handoff-views ) &
views_job=$!
step signoff-top signoff run signoff/mlse_top.toml -j 8
# The own checks that read the sign-off folders, and the hand-off's
# read-back against sign-off and its manifest (the layouts' run records
# from HANDOFF_TILE_RUN and HANDOFF_TOP_RUN, where given)
( step flat-timing make --no-print-directory flat-timing
  step clock-report make --no-print-directory clock-report
  step power-groups make --no-print-directory power-groups ) &
late_job=$!
wait $views_job
step handoff make --no-print-directory handoff HANDOFF_TILE_RUN="${HANDOFF_TILE_RUN:-}" \
  HANDOFF_TOP_RUN="${HANDOFF_TOP_RUN:-}"
wait $checks_job $late_job $release_job
# Wall time of every flow stage, from the flow's own logs
for logs in build/flow/tile/logs/asap7/mlse_tile/base build/flow/top/logs/asap7/mlse_top/base \
            build/flow/top/logs/asap7/mlse_top/eco; do
  step stages-$(echo "$logs" | cut -d/ -f3,7 --output-delimiter=-) \
    python3 "${FLOW_HOME:-/opt/orfs/flow}/util/genElapsedTime.py" --logDir "$logs"
done
failed=$(grep -c "rc=[^0]" "$log")
echo "done failed_steps=$failed $(date -u +%FT%TZ)" >> "$log"
[ "$failed" -eq 0 ]
