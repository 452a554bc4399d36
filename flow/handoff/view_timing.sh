#!/usr/bin/env bash
# Setup and hold at the tiles' inputs and outputs, the top timed with the tiles' Liberty views against flat timing
set -u

cd "$(dirname "$0")/../.."
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
views=build/flow/handoff
out=
modes="func shift"
corners="SS FF"
limit=2.0
# An output whose flat slack is at least a tenth of the 1176 ps period is
# listed but not judged: a view's tables hold a lumped load, and behind a
# long wire at the top they read up to 4.5 ps kind on setup at FF, where
# such paths had over 900 ps to spare (tile run 10, top run 8). No error
# of that size hides a miss there. Every input is judged.
wide=117.6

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

# One session per mode, corner and kind of timing, the four of a corner
# side by side (2 threads each). The standard-cell lists are made first,
# since cell_liberty.sh writes its copies into one folder.
declare -A corner_liberty
for corner in $corners; do
  if liberty="$(flow/handoff/cell_liberty.sh tile $corner "$out/liberty") $(flow/handoff/cell_liberty.sh top $corner "$out/liberty")"; then
    corner_liberty[$corner]=$(echo $liberty | tr ' ' '\n' | awk 'NF && !seen[$0]++' | tr '\n' ' ')
  else
    fail "$corner: no standard-cell Liberty"
  fi
done
session() {
  local mode=$1 corner=$2 kind=$3
  local log=$out/$mode.$corner.$kind.log
  rm -f "$out/$mode.$corner.$kind.txt"
  VIEW_KIND=$kind VIEW_FIGURES=$out/$mode.$corner.$kind.txt VIEW_SDC=constraints/mlse_top.$mode.sdc \
  VIEW_LIBERTY="${corner_liberty[$corner]} $sram_liberty" VIEW_TILE_LIBERTY=$tile/mlse_tile_${view_corner[$corner]}.lib \
  VIEW_TILE_NETLIST=$tile/mlse_tile.v VIEW_TILE_SPEF=$tile/mlse_tile.spef \
  VIEW_TOP_NETLIST=$top/mlse_top.v VIEW_TOP_SPEF=$top/mlse_top.spef \
    timeout 3600 sta -threads 2 -no_splash -exit flow/handoff/view_timing.tcl > "$log" 2>&1
  echo $? > "$log.status"
}
for corner in $corners; do
  [ -n "${corner_liberty[$corner]:-}" ] || continue
  for mode in $modes; do
    for kind in views flat; do
      rm -f "$out/$mode.$corner.$kind.log.status"
      session $mode $corner $kind &
    done
  done
  wait
  for mode in $modes; do
    for kind in views flat; do
      log=$out/$mode.$corner.$kind.log
      status=$(cat "$log.status" 2> /dev/null || echo none)
      grep '^FAIL' "$log"
      if [ "$status" != 0 ] || grep -q '^Error' "$log"; then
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
      rows+=("$(printf '%-6s %-6s %-6s %5s %8s %10s %10s %10s  %-28s %-14s %s' $mode $corner "-" "-" "-" "-" "-" "-" "-" "-" FAIL)")
      continue
    fi
    result=$(awk -F '\t' -v limit="$limit" -v wide="$wide" -v mode=$mode -v corner=$corner -v table="$out/$mode.$corner.compare.txt" '
      function number(text) { return text ~ /^-?[0-9]+(\.[0-9]+)?$/ }
      function problem(text) { problems++; if (problems <= 20) print "FAIL " mode " " corner ": " text }
      FNR == 1 { file++ }
      $1 == "end" { ended[file] = $2; next }
      $1 != "pin" || NF != 8 || $8 !~ /^(in|out)$/ { problem("cannot read \"" $0 "\" in " FILENAME); next }
      {
        key = $2 "/" $3
        if (file == 1) { view_setup[key] = $4; view_hold[key] = $5; view_value[key] = $6; kind[key] = $8; order[++pins] = key }
        else { flat_setup[key] = $4; flat_hold[key] = $5; flat_value[key] = $6; flat_kind[key] = $8; flat_seen[key] = 1 }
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
          if (flat_kind[key] != kind[key]) { problem(key " is an " kind[key] "put with the views and an " flat_kind[key] "put flat"); continue }
          for (check = 1; check <= 2; check++) {
            name = check == 1 ? "setup" : "hold"
            view = check == 1 ? view_setup[key] : view_hold[key]
            flat = check == 1 ? flat_setup[key] : flat_hold[key]
            if (view == "-" && flat == "-") {
              if (view_value[key] == "unloaded" && flat_value[key] == "unloaded") {
                unloaded[name]++
                printf "%-24s %-5s %9s %9s %9s  unloaded\n", key, name, "-", "-", "-" > table
              } else if (view_value[key] ~ /^[01]$/ && flat_value[key] == view_value[key]) {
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
            # Every input is judged; an output where flat timing leaves at
            # least the wide slack is listed, not judged
            judged = kind[key] == "in" || flat < wide
            printf "%-24s %-5s %9.2f %9.2f %9.2f%s\n", key, name, flat, view, excess, judged ? "" : "  output, wide slack" > table
            if (!judged) {
              if (excess > limit) { wide_count[name]++; if (!(name in wide_worst) || excess > wide_worst[name]) wide_worst[name] = excess }
              continue
            }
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
          wide_text = (name in wide_count) ? sprintf("%d, to %.2f", wide_count[name], wide_worst[name]) : "0"
          if (name in worst) {
            printf "ROW %-6s %-6s %-6s %5d %8d %10.2f %10.2f %10.2f  %-28s %-14s %s\n", mode, corner, name, compared[name], constant[name], worst_flat[name], worst_view[name], worst[name], worst_pin[name], wide_text, verdict
          } else {
            printf "ROW %-6s %-6s %-6s %5d %8d %10s %10s %10s  %-28s %-14s %s\n", mode, corner, name, compared[name], constant[name], "-", "-", "-", "-", wide_text, verdict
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
echo "Slack at the tiles' inputs and outputs: the worst over every path through each pin of each"
echo "tile, flat (both netlists and parasitics) and with the tiles' Liberty views; excess = views - flat."
echo "An output's slack is read at the top's loads of its net; 'constant' counts pins held by case"
echo "analysis in the mode, and outputs without loads are listed as unloaded in the table. The worst"
echo "excess is over the judged pins; 'wide' counts the outputs with at least $wide ps of flat slack"
echo "that the views read over $limit ps kinder, which are listed but not judged."
printf '%-6s %-6s %-6s %5s %8s %10s %10s %10s  %-28s %-14s %s\n' mode corner check pins constant "flat" "views" "excess" "at the worst excess" "wide" ""
printf '%-6s %-6s %-6s %5s %8s %10s %10s %10s  %-28s %-14s\n' "" "" "" "" "" ps ps ps "" "pins, ps"
printf '%s\n' "${rows[@]}"
if [ $failed -ne 0 ]; then
  echo "VIEW TIMING FAIL"
  exit 1
fi
echo "VIEW TIMING PASS: every tile input, and every output with under $wide ps of flat slack, within $limit ps of flat timing or more pessimistic"
