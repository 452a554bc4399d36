#!/usr/bin/env bash
# Plain SDC of both levels, each mode and corner, from the routed databases
set -u

cd "$(dirname "$0")/../.."
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
views=
declare -A database=()

usage() {
  echo "usage: $0 --views DIR --tile DATABASE --top DATABASE" >&2
  exit 2
}

while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || usage
  case $1 in
    --views) views=$2 ;;
    --tile|--top) database[${1#--}]=$2 ;;
    *) usage ;;
  esac
  shift 2
done
[ -n "$views" ] && [ -n "${database[tile]:-}" ] && [ -n "${database[top]:-}" ] || usage

declare -A design=([tile]=mlse_tile [top]=mlse_top)
declare -A view_corner=([SS]=slow [FF]=fast [TT]=typical)
sram_liberty=$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib
failed=0

for level in tile top; do
  name=${design[$level]}
  for corner in SS FF TT; do
    if ! liberty=$(flow/handoff/cell_liberty.sh $level $corner "$views/liberty"); then
      echo "FAIL $name $corner: no standard-cell Liberty"
      failed=1
      continue
    fi
    if [ $level = top ]; then
      liberty="$liberty $sram_liberty $views/mlse_tile/mlse_tile_${view_corner[$corner]}.lib"
    fi
    for mode in func shift; do
      output=$views/$name/${name}_${mode}_${view_corner[$corner]}.sdc
      log=$views/logs/${name}_${mode}_${view_corner[$corner]}.sdc.log
      mkdir -p "$(dirname "$log")"
      HANDOFF_DESIGN=$name HANDOFF_MODE=$mode HANDOFF_CORNER=$corner HANDOFF_SDC=constraints/$name.$mode.sdc \
      HANDOFF_OUTPUT=$output HANDOFF_LIBERTY="$liberty" HANDOFF_DATABASE=${database[$level]} \
      HANDOFF_SPEF=$views/$name/$name.spef \
        openroad -threads 2 -no_splash -exit flow/handoff/plain_sdc.tcl > "$log" 2>&1
      if [ $? -ne 0 ] || ! grep -q '^wrote ' "$log"; then
        grep '^FAIL' "$log" || echo "FAIL $name $mode $corner: see $log"
        failed=1
      else
        grep '^wrote ' "$log"
      fi
    done
  done
done
exit $failed
