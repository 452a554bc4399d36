#!/usr/bin/env bash
# Setup and hold at the tiles' inputs, the top timed with the tiles' Liberty views against flat timing
set -u

cd "$(dirname "$0")/../.."
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
views=build/flow/handoff
out=
modes="func shift"
corners="SS FF"
limit=2.0

usage() {
  echo "usage: $0 [--views DIR] [--out DIR] [--mode func|shift] [--corner SS|FF]" >&2
  echo "VIEW TIMING FAIL"
  exit 2
}

while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || usage
  case $1 in
    --views) views=$2 ;;
    --out) out=$2 ;;
    --mode) modes=$2 ;;
    --corner) corners=$2 ;;
    *) usage ;;
  esac
  shift 2
done
for mode in $modes; do [[ $mode =~ ^(func|shift)$ ]] || usage; done
for corner in $corners; do [[ $corner =~ ^(SS|FF)$ ]] || usage; done
out=${out:-$views/view_timing}
mkdir -p "$out"
out=$(cd "$out" && pwd)

failed=0
fail() {
  echo "FAIL $1"
  failed=1
}
command -v sta > /dev/null || fail "no sta on PATH"

declare -A view_corner=([SS]=slow [FF]=fast)
sram_liberty=$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib
tile=$views/mlse_tile
top=$views/mlse_top
inputs="$tile/mlse_tile.v $tile/mlse_tile.spef $top/mlse_top.v $top/mlse_top.spef $sram_liberty"
for mode in $modes; do
  inputs+=" constraints/mlse_top.$mode.sdc"
done
for corner in $corners; do
  inputs+=" $tile/mlse_tile_${view_corner[$corner]}.lib"
done
for file in $inputs; do
  [ -s "$file" ] || fail "no $file"
done
if [ $failed -ne 0 ]; then
  echo "VIEW TIMING FAIL"
  exit 1
fi

# One session per mode, corner and kind of timing
for mode in $modes; do
  sdc=constraints/mlse_top.$mode.sdc
  for corner in $corners; do
    tile_liberty=$tile/mlse_tile_${view_corner[$corner]}.lib
    if ! liberty="$(flow/handoff/cell_liberty.sh tile $corner "$out/liberty") $(flow/handoff/cell_liberty.sh top $corner "$out/liberty")"; then
      fail "$mode $corner: no standard-cell Liberty"
      continue
    fi
    liberty=$(echo $liberty | tr ' ' '\n' | awk 'NF && !seen[$0]++' | tr '\n' ' ')
    for kind in views flat; do
      log=$out/$mode.$corner.$kind.log
      rm -f "$out/$mode.$corner.$kind.txt"
      VIEW_KIND=$kind VIEW_FIGURES=$out/$mode.$corner.$kind.txt VIEW_SDC=$sdc \
      VIEW_LIBERTY="$liberty $sram_liberty" VIEW_TILE_LIBERTY=$tile_liberty \
      VIEW_TILE_NETLIST=$tile/mlse_tile.v VIEW_TILE_SPEF=$tile/mlse_tile.spef \
      VIEW_TOP_NETLIST=$top/mlse_top.v VIEW_TOP_SPEF=$top/mlse_top.spef \
        timeout 3600 sta -threads 4 -no_splash -exit flow/handoff/view_timing.tcl > "$log" 2>&1
      status=$?
      grep '^FAIL' "$log"
      if [ $status -ne 0 ] || grep -q '^Error' "$log"; then
        fail "$mode $corner $kind: sta exit $status, see $log"
      fi
    done
  done
done

# View against flat at every pin. A pin passes where the view's slack is at
# most the limit over the flat slack, or where neither has a figure because
# the pin is held constant in the mode. Anything else fails: a pin with one
# figure only, a figure that is not a number, or a file without its end.
rows=()
for mode in $modes; do
  for corner in $corners; do
    views_file=$out/$mode.$corner.views.txt
    flat_file=$out/$mode.$corner.flat.txt
    if [ ! -s "$views_file" ] || [ ! -s "$flat_file" ]; then
      fail "$mode $corner: no figures"
      rows+=("$(printf '%-6s %-6s %-6s %5s %8s %10s %10s %10s  %-28s %s' $mode $corner "-" "-" "-" "-" "-" "-" "-" FAIL)")
      continue
    fi
    result=$(awk -F '\t' -v limit="$limit" -v mode=$mode -v corner=$corner -v table="$out/$mode.$corner.compare.txt" '
      function number(text) { return text ~ /^-?[0-9]+(\.[0-9]+)?$/ }
      function problem(text) { problems++; if (problems <= 20) print "FAIL " mode " " corner ": " text }
      FNR == 1 { file++ }
      $1 == "end" { ended[file] = $2; next }
      $1 != "pin" || NF != 7 { problem("cannot read \"" $0 "\" in " FILENAME); next }
      {
        key = $2 "/" $3
        if (file == 1) { view_setup[key] = $4; view_hold[key] = $5; view_value[key] = $6; order[++pins] = key }
        else { flat_setup[key] = $4; flat_hold[key] = $5; flat_value[key] = $6; flat_seen[key] = 1 }
        rows[file]++
      }
      END {
        for (side = 1; side <= 2; side++) {
          if (!(side in ended) || ended[side] != rows[side] || rows[side] == 0) {
            problem((side == 1 ? "views" : "flat") " figures incomplete: " rows[side] " pins, end line " (side in ended ? ended[side] : "missing"))
          }
        }
        printf "%-24s %-5s %9s %9s %9s\n", "pin", "check", "flat", "views", "excess" > table
        for (index_ = 1; index_ <= pins; index_++) {
          key = order[index_]
          if (!(key in flat_seen)) { problem(key " has no flat figures"); continue }
          delete flat_seen[key]
          for (check = 1; check <= 2; check++) {
            name = check == 1 ? "setup" : "hold"
            view = check == 1 ? view_setup[key] : view_hold[key]
            flat = check == 1 ? flat_setup[key] : flat_hold[key]
            if (view == "-" && flat == "-") {
              if (view_value[key] ~ /^[01]$/ && flat_value[key] == view_value[key]) {
                constant[name]++
                printf "%-24s %-5s %9s %9s %9s  constant %s\n", key, name, "-", "-", "-", view_value[key] > table
              } else {
                problem(key " " name ": no figure, flat or with the views, and not held constant")
              }
              continue
            }
            if (!number(view) || !number(flat)) {
              problem(key " " name ": flat " flat ", views " view)
              continue
            }
            excess = view - flat
            compared[name]++
            printf "%-24s %-5s %9.2f %9.2f %9.2f\n", key, name, flat, view, excess > table
            if (!(name in worst) || excess > worst[name]) { worst[name] = excess; worst_pin[name] = key; worst_flat[name] = flat; worst_view[name] = view }
            if (excess > limit) {
              missed[name]++
              problem(sprintf("%s %s: views %.2f ps, flat %.2f ps, %.2f ps kinder", key, name, view, flat, excess))
            }
          }
        }
        for (key in flat_seen) problem(key " has no figures with the views")
        for (check = 1; check <= 2; check++) {
          name = check == 1 ? "setup" : "hold"
          verdict = (problems || missed[name] || !compared[name]) ? "FAIL" : "PASS"
          if (name in worst) {
            printf "ROW %-6s %-6s %-6s %5d %8d %10.2f %10.2f %10.2f  %-28s %s\n", mode, corner, name, compared[name], constant[name], worst_flat[name], worst_view[name], worst[name], worst_pin[name], verdict
          } else {
            printf "ROW %-6s %-6s %-6s %5d %8d %10s %10s %10s  %-28s %s\n", mode, corner, name, compared[name], constant[name], "-", "-", "-", "-", verdict
          }
        }
        if (problems > 20) print "FAIL " mode " " corner ": " problems - 20 " more, see " table
        exit problems ? 1 : 0
      }' "$views_file" "$flat_file")
    status=$?
    grep '^FAIL' <<< "$result"
    [ $status -eq 0 ] || failed=1
    while IFS= read -r row; do
      rows+=("${row#ROW }")
    done < <(grep '^ROW ' <<< "$result")
    if [ "$(grep -c '^ROW ' <<< "$result")" -ne 2 ]; then
      fail "$mode $corner: comparison gave no result"
    fi
  done
done

echo
echo "Slack at the tiles' inputs: the worst over every path through each pin of each tile,"
echo "flat (both netlists and parasitics) and with the tiles' Liberty views; excess = views - flat"
printf '%-6s %-6s %-6s %5s %8s %10s %10s %10s  %-28s %s\n' mode corner check pins constant "flat" "views" "excess" "at the worst excess" ""
printf '%-6s %-6s %-6s %5s %8s %10s %10s %10s\n' "" "" "" "" "" ps ps ps
printf '%s\n' "${rows[@]}"
if [ $failed -ne 0 ]; then
  echo "VIEW TIMING FAIL"
  exit 1
fi
echo "VIEW TIMING PASS: every tile input within $limit ps of flat timing or more pessimistic"
