#!/usr/bin/env bash
# Clock insertion delay, skew and slew of the routed tile and top in OpenSTA
set -u

cd "$(dirname "$0")/.."
root=$(pwd)
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
levels="tile top"
corners="SS FF TT"
modes="func shift"
out=build/clock-report
views=build/flow/tile/views
declare -A folder=([tile]=build/signoff/mlse_tile [top]=build/signoff/mlse_top)
declare -A netlist=() parasitics=() single_spef=()

usage() {
  echo "usage: $0 [--level tile|top] [--corner SS|FF|TT] [--mode func|shift] [--out DIR] [--views DIR]" >&2
  echo "       [--tile DIR] [--tile-netlist FILE] [--tile-parasitics DIR] [--tile-spef FILE]" >&2
  echo "       [--top DIR] [--top-netlist FILE] [--top-parasitics DIR] [--top-spef FILE]" >&2
  echo "FAIL bad arguments"
  exit 2
}

while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || usage
  case $1 in
    --level) levels=$2 ;;
    --corner) corners=$2 ;;
    --mode) modes=$2 ;;
    --out) out=$2 ;;
    --views) views=$2 ;;
    --tile|--top) folder[${1#--}]=$2 ;;
    --tile-netlist|--top-netlist) level=${1#--}; netlist[${level%-*}]=$2 ;;
    --tile-parasitics|--top-parasitics) level=${1#--}; parasitics[${level%-*}]=$2 ;;
    --tile-spef|--top-spef) level=${1#--}; single_spef[${level%-*}]=$2 ;;
    *) usage ;;
  esac
  shift 2
done
for level in $levels; do
  [[ $level =~ ^(tile|top)$ ]] || usage
done
for corner in $corners; do
  [[ $corner =~ ^(SS|FF|TT)$ ]] || usage
done
for mode in $modes; do
  [[ $mode =~ ^(func|shift)$ ]] || usage
done
mkdir -p "$out"
out=$(cd "$out" && pwd)

failed=0
missing() {
  echo "FAIL $1"
  failed=1
}

command -v sta > /dev/null || missing "no sta on PATH"
command -v make > /dev/null || missing "no make on PATH"

# Inputs of each level and corner
declare -A design=([tile]=mlse_tile [top]=mlse_top)
declare -A view_name=([SS]=slow [FF]=fast [TT]=typical)
declare -A liberty_variable=([SS]=WC_NLDM_LIB_FILES [FF]=BC_NLDM_LIB_FILES [TT]=TC_NLDM_LIB_FILES)
declare -A verilog spef liberty
sram_liberty=$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib
for level in $levels; do
  verilog[$level]=${netlist[$level]:-${folder[$level]}/layout/final.v}
  [ -s "${verilog[$level]}" ] || missing "no ${verilog[$level]}"
  for mode in $modes; do
    sdc=constraints/${design[$level]}.$mode.sdc
    [ -s "$sdc" ] || missing "no $sdc"
  done

  for corner in $corners; do
    if [ -n "${single_spef[$level]:-}" ]; then
      spef[$level,$corner]=${single_spef[$level]}
    else
      spef[$level,$corner]=${parasitics[$level]:-${folder[$level]}/parasitics}/$corner.spef
    fi
    [ -s "${spef[$level,$corner]}" ] || missing "no ${spef[$level,$corner]}"

    variable=${liberty_variable[$corner]}
    liberty[$level,$corner]=$(make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$root/flow/$level/config.mk" \
      WORK_HOME="$out/orfs" "print-$variable" 2> /dev/null | sed -n "s/^$variable: //p")
    [ -n "${liberty[$level,$corner]// /}" ] || missing "platform gives no $variable for the $level"
    for file in ${liberty[$level,$corner]}; do
      [ -s "$file" ] || missing "no $file"
    done
    if [ $level = top ]; then
      [ -s "$views/mlse_tile_${view_name[$corner]}.lib" ] || missing "no $views/mlse_tile_${view_name[$corner]}.lib"
    fi
  done
done
[[ " $levels " =~ " top " ]] && { [ -s "$sram_liberty" ] || missing "no $sram_liberty"; }

if [ $failed -ne 0 ]; then
  echo "CLOCK TREE REPORT FAIL"
  exit 1
fi

# Corners that share one extraction give the same wire delays everywhere
for level in $levels; do
  if [ -n "${single_spef[$level]:-}" ]; then
    echo "NOTE $level: one SPEF for every corner (${single_spef[$level]}), so wire delays are not corner-specific"
    continue
  fi
  first=
  for corner in $corners; do
    if [ -z "$first" ]; then
      first=$corner
    elif cmp -s "${spef[$level,$first]}" "${spef[$level,$corner]}"; then
      echo "NOTE $level: $corner.spef is identical to $first.spef, so wire delays are not corner-specific"
    fi
  done
done

# One session per level, corner and mode. Shift mode reads only slew.
rows=()
for level in $levels; do
  for corner in $corners; do
  for mode in $modes; do
    log=$out/$level.$corner.$mode.log
    sdc=constraints/${design[$level]}.$mode.sdc
    start=$(date +%s)
    CLOCK_LEVEL=$level CLOCK_CORNER=$corner CLOCK_MODE=$mode CLOCK_NETLIST=${verilog[$level]} CLOCK_SPEF=${spef[$level,$corner]} \
    CLOCK_LIBERTY="${liberty[$level,$corner]}" CLOCK_SDC=$sdc \
    CLOCK_TILE_LIBERTY=$views/mlse_tile_${view_name[$corner]}.lib CLOCK_SRAM_LIBERTY=$sram_liberty \
      timeout 1800 sta -threads 4 -no_splash -exit scripts/clock_tree.tcl > "$log" 2>&1
    status=$?
    seconds=$(($(date +%s) - start))

    grep -v -E '^(Warning|SLEW |SESSION )' "$log"
    warnings=$(grep -c '^Warning' "$log")
    [ "$warnings" -eq 0 ] || echo "$warnings warnings, see $log"

    if [ $status -eq 124 ]; then
      echo "FAIL $level $corner $mode timed out after $seconds s"
      failed=1
    elif [ $status -ne 0 ] || ! grep -q "^SESSION $level $corner $mode errors 0" "$log" || grep -q '^Error' "$log"; then
      echo "FAIL $level $corner $mode: sta exit $status, see $log"
      failed=1
    fi
    slew=$(grep "^SLEW $level $corner $mode " "$log" | tail -n 1)
    if [ -n "$slew" ]; then
      read -r _ _ _ _ value limit over pin <<< "$slew"
    else
      read -r value limit over pin <<< "- - - -"
    fi
    rows+=("$(printf '%-5s %-6s %-5s %10s %6s %5s %6s  %s' "$level" "$corner" "$mode" "$value" "$limit" "$over" "$seconds" "$pin")")
  done
  done
done

echo
printf '%-5s %-6s %-5s %10s %6s %5s %6s  %s\n' level corner mode "max slew" limit over time "pin"
printf '%-5s %-6s %-5s %10s %6s %5s %6s\n' "" "" "" ps ps pins s
printf '%s\n' "${rows[@]}"
if [ $failed -ne 0 ]; then
  echo "CLOCK TREE REPORT FAIL"
  exit 1
fi
echo "CLOCK TREE REPORT DONE"
