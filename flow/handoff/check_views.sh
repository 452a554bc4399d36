#!/usr/bin/env bash
# Liberty and LEF of the hand-off against the layout's netlist and parasitics and the documents
set -u

cd "$(dirname "$0")/../.."
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
views=build/flow/handoff
out=
levels="tile top"
corners="SS FF TT"
extra=()

usage() {
  echo "usage: $0 [--views DIR] [--out DIR] [--level tile|top] [--corner SS|FF|TT]" >&2
  echo "       [--liberty FILE, with one level and corner] [--lef FILE, with one level]" >&2
  echo "VIEWS FAIL"
  exit 2
}

while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || usage
  case $1 in
    --views) views=$2 ;;
    --out) out=$2 ;;
    --level) levels=$2 ;;
    --corner) corners=$2 ;;
    --liberty|--lef) extra+=("$1" "$2") ;;
    *) usage ;;
  esac
  shift 2
done
for level in $levels; do [[ $level =~ ^(tile|top)$ ]] || usage; done
for corner in $corners; do [[ $corner =~ ^(SS|FF|TT)$ ]] || usage; done
if [ ${#extra[@]} -gt 0 ] && [ "$(echo $levels | wc -w)" -ne 1 ]; then
  usage
fi
out=${out:-$views/checks}
mkdir -p "$out"
out=$(cd "$out" && pwd)

failed=0
fail() {
  echo "FAIL $1"
  failed=1
}
command -v sta > /dev/null || fail "no sta on PATH"
command -v python3 > /dev/null || fail "no python3 on PATH"

declare -A design=([tile]=mlse_tile [top]=mlse_top)
declare -A clocks=([tile]="clk" [top]="clk axi_clk")
declare -A view_corner=([SS]=slow [FF]=fast [TT]=typical)
sram_liberty=$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib

for level in $levels; do
  name=${design[$level]}

  # Clock arrivals and port connections of the layout, one corner a session
  for corner in $corners; do
    rm -f "$out/$name.$corner.facts"
    if ! liberty=$(flow/handoff/cell_liberty.sh $level $corner "$out/liberty"); then
      fail "$name $corner: no standard-cell Liberty"
      continue
    fi
    macros=
    if [ $level = top ]; then
      liberty="$liberty $sram_liberty $views/mlse_tile/mlse_tile_${view_corner[$corner]}.lib"
      macros="mlse_tile fakeram7_128x64"
    fi
    log=$out/$name.$corner.facts.log
    HANDOFF_DESIGN=$name HANDOFF_FACTS=$out/$name.$corner.facts HANDOFF_LIBERTY="$liberty" \
    HANDOFF_NETLIST=$views/$name/$name.v HANDOFF_SPEF=$views/$name/$name.spef \
    HANDOFF_CLOCKS="${clocks[$level]}" HANDOFF_MACROS="$macros" \
      timeout 3600 sta -threads 2 -no_splash -exit flow/handoff/layout_facts.tcl > "$log" 2>&1
    if [ $? -ne 0 ] || grep -q '^FAIL' "$log"; then
      grep '^FAIL' "$log" | sed "s/^FAIL /FAIL $name $corner: /"
      fail "$name $corner: no facts of the layout, see $log"
    fi
  done

  corner_options=()
  for corner in $corners; do
    corner_options+=(--corner $corner)
  done
  python3 flow/handoff/check_views.py --level $level --views "$views" --facts "$out" \
    "${corner_options[@]}" "${extra[@]}" || failed=1
done

if [ $failed -ne 0 ]; then
  echo "VIEWS FAIL"
  exit 1
fi
echo "VIEWS PASS"
