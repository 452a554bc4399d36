#!/usr/bin/env bash
# Flat timing of mlse_top and its eight tiles in OpenSTA, both modes at both corners: setup,
# hold, and the transition and capacitance limits at every pin
set -u

cd "$(dirname "$0")/.."
root=$(pwd)
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
tile=build/signoff/mlse_tile
top=build/signoff/mlse_top
out=build/flat_timing
parasitics=1
modes="func shift"
corners="slow fast"

# Sign-off names its parasitics by corner: SS.spef and FF.spef
spef_name() {
  if [ "$1" = fast ]; then echo FF.spef; else echo SS.spef; fi
}

usage() {
  echo "usage: $0 [--tile OUT] [--top OUT] [--out DIR] [--mode func|shift] [--corner slow|fast] [--no-spef]" >&2
  echo "FLAT TIMING FAIL"
  exit 2
}

while [ $# -gt 0 ]; do
  [ "$1" = --no-spef ] || [ $# -ge 2 ] || usage
  case $1 in
    --tile) tile=$2; shift 2 ;;
    --top) top=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --mode) modes=$2; shift 2 ;;
    --corner) corners=$2; shift 2 ;;
    --no-spef) parasitics=0; shift ;;
    *) usage ;;
  esac
done
for mode in $modes; do
  [[ $mode =~ ^(func|shift)$ ]] || usage
done
for corner in $corners; do
  [[ $corner =~ ^(slow|fast)$ ]] || usage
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

# Inputs
sram_liberty=$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib
for file in "$tile/layout/final.v" "$top/layout/final.v" "$sram_liberty" \
            constraints/mlse_top.func.sdc constraints/mlse_top.shift.sdc; do
  [ -s "$file" ] || missing "no $file"
done
if [ $parasitics -eq 1 ]; then
  for corner in $corners; do
    for level in "$tile" "$top"; do
      [ -s "$level/parasitics/$(spef_name $corner)" ] || missing "no $level/parasitics/$(spef_name $corner)"
    done
  done
else
  echo "NOTE --no-spef: no parasitics and ideal clocks, so the figures are not sign-off figures"
fi

# Standard-cell Liberty of each corner, as the platform lists it for the
# flow's Vt set. Both levels' lists are read, in case they differ.
liberty_for() {
  local variable=$1 level list=""
  for level in tile top; do
    list+=" $(make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$root/flow/$level/config.mk" \
               WORK_HOME="$out/orfs" "print-$variable" 2> /dev/null | sed -n "s/^$variable: //p")"
  done
  echo $list | tr ' ' '\n' | awk 'NF && !seen[$0]++' | tr '\n' ' '
}
declare -A liberty
for corner in $corners; do
  variable=WC_NLDM_LIB_FILES
  [ $corner = fast ] && variable=BC_NLDM_LIB_FILES
  liberty[$corner]=$(liberty_for $variable)
  [ -n "${liberty[$corner]// /}" ] || missing "platform gives no $variable"
  for file in ${liberty[$corner]}; do
    [ -s "$file" ] || missing "no $file"
  done
done

if [ $failed -ne 0 ]; then
  echo "FLAT TIMING FAIL"
  exit 1
fi

# One session per mode and corner
rows=()
for mode in $modes; do
  for corner in $corners; do
    log=$out/$mode.$corner.log
    start=$(date +%s)
    if [ $parasitics -eq 1 ]; then
      top_spef=$top/parasitics/$(spef_name $corner)
      tile_spef=$tile/parasitics/$(spef_name $corner)
      clocks=propagated
    else
      top_spef=
      tile_spef=
      clocks=ideal
    fi
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_REPORT=$out/$mode.$corner.paths.txt \
    FLAT_LIBERTY="${liberty[$corner]}" FLAT_SRAM_LIBERTY=$sram_liberty \
    FLAT_TILE_NETLIST=$tile/layout/final.v FLAT_TOP_NETLIST=$top/layout/final.v \
    FLAT_TOP_SPEF=$top_spef FLAT_TILE_SPEF=$tile_spef FLAT_CLOCKS=$clocks \
    FLAT_SDC=constraints/mlse_top.$mode.sdc \
      timeout 7200 sta -threads 4 -no_splash -exit scripts/flat_timing.tcl > "$log" 2>&1
    status=$?
    seconds=$(($(date +%s) - start))
    grep -E '^(FAIL|NOTE|Error)' "$log"

    result=$(grep '^FLAT ' "$log" | tail -n 1)
    if [ $status -eq 124 ]; then
      echo "FAIL $mode $corner timed out after $seconds s"
      failed=1
    elif [ $status -ne 0 ] || [ -z "$result" ] || grep -q '^Error' "$log"; then
      echo "FAIL $mode $corner: sta exit $status, see $log"
      failed=1
    fi
    if [ -n "$result" ]; then
      read -r _ _ _ _ setup _ tns _ hold _ _ _ endpoints _ crossing_setup _ crossing_hold _ <<< "$result"
      slews=$(sed -n 's/.* slew_violations \([^ ]*\) .*/\1/p' <<< "$result")
      caps=$(sed -n 's/.* cap_violations \([^ ]*\) .*/\1/p' <<< "$result")
      number='^-?[0-9]+(\.[0-9]+)?$'
      if [[ $setup =~ $number ]] && [[ $hold =~ $number ]] && [[ $slews =~ ^[0-9]+$ ]] && [[ $caps =~ ^[0-9]+$ ]] \
         && [ $status -eq 0 ]; then
        verdict=$(awk -v setup="$setup" -v hold="$hold" -v slews="$slews" -v caps="$caps" \
          'BEGIN { print (setup < 0 || hold < 0 || slews > 0 || caps > 0) ? "FAIL" : "PASS" }')
      else
        verdict=FAIL
      fi
      [ "$verdict" = PASS ] || failed=1
    else
      read -r setup tns hold endpoints crossing_setup crossing_hold slews caps <<< "- - - - - - - -"
      verdict=FAIL
    fi
    rows+=("$(printf '%-6s %-5s %10s %12s %10s %9s %10s %10s %6s %6s %6s  %s' "$mode" "$corner" "$setup" "$tns" \
      "$hold" "$endpoints" "$crossing_setup" "$crossing_hold" "${slews:--}" "${caps:--}" "$seconds" "$verdict")")
  done
done

echo
printf '%-6s %-5s %10s %12s %10s %9s %10s %10s %6s %6s %6s  %s\n' mode corner "setup WNS" "setup TNS" "hold WNS" \
  failing "cross set" "cross hold" "slew" "cap" "time" ""
printf '%-6s %-5s %10s %12s %10s %9s %10s %10s %6s %6s %6s\n' "" "" ps ps ps endpoints ps ps pins pins s
printf '%s\n' "${rows[@]}"
if [ $failed -ne 0 ]; then
  echo "FLAT TIMING FAIL"
  exit 1
fi
if [ $parasitics -eq 0 ]; then
  echo "FLAT TIMING PASS without parasitics and with ideal clocks (--no-spef), not a sign-off figure"
else
  echo "FLAT TIMING PASS"
fi
