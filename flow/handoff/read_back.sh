#!/usr/bin/env bash
# Plain SDC of the hand-off against the committed SDC and the sign-off figures
set -u

cd "$(dirname "$0")/../.."
root=$(pwd)
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
views=build/flow/handoff
signoff=build/signoff
compare_signoff=1
out=
levels="tile top"
modes="func shift"
corners="SS FF TT"
sdc=
limit=1.0

usage() {
  echo "usage: $0 [--views DIR] [--signoff DIR | --without-signoff] [--out DIR] [--level tile|top]" >&2
  echo "       [--mode func|shift] [--corner SS|FF|TT] [--sdc FILE, with one level, mode and corner]" >&2
  echo "READ-BACK FAIL"
  exit 2
}

while [ $# -gt 0 ]; do
  if [ "$1" = --without-signoff ]; then
    compare_signoff=0
    shift
    continue
  fi
  [ $# -ge 2 ] || usage
  case $1 in
    --views) views=$2 ;;
    --signoff) signoff=$2 ;;
    --out) out=$2 ;;
    --level) levels=$2 ;;
    --mode) modes=$2 ;;
    --corner) corners=$2 ;;
    --sdc) sdc=$2 ;;
    *) usage ;;
  esac
  shift 2
done
for level in $levels; do [[ $level =~ ^(tile|top)$ ]] || usage; done
for mode in $modes; do [[ $mode =~ ^(func|shift)$ ]] || usage; done
for corner in $corners; do [[ $corner =~ ^(SS|FF|TT)$ ]] || usage; done
if [ -n "$sdc" ] && [ "$(echo $levels $modes $corners | wc -w)" -ne 3 ]; then
  usage
fi
out=${out:-$views/read_back}
mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -f "$out/compared"

failed=0
fail() {
  echo "FAIL $1"
  failed=1
}

command -v sta > /dev/null || fail "no sta on PATH"
command -v make > /dev/null || fail "no make on PATH"

# Without a sign-off run the figures are held to the committed SDC alone,
# and only where no sign-off folder exists at all
if [ $compare_signoff = 0 ] && [ -e "$signoff" ]; then
  echo "FAIL --without-signoff, but $signoff exists: compare against it"
  echo "READ-BACK FAIL"
  exit 1
fi

declare -A design=([tile]=mlse_tile [top]=mlse_top)
declare -A view_corner=([SS]=slow [FF]=fast [TT]=typical)
sram_liberty=$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib

# Worst setup and hold in ps from a sign-off run's facts, which are in ns
signoff_worst() {
  awk -F '\t' '$1 == "worst" && $2 == "max" { setup = $3 * 1000; found++ }
               $1 == "worst" && $2 == "min" { hold = $3 * 1000; found++ }
               END { if (found == 2) printf "%.3f %.3f\n", setup, hold }' "$1"
}

# Differences over the limit between two figure files, one line each
differences() {
  awk -F '\t' -v limit="$limit" '
    NR == FNR { key = $1 FS $2; first[key] = $0; next }
    {
      key = $1 FS $2
      if (!(key in first)) { print "only in the plain read-back: " $2; next }
      split(first[key], other, FS)
      for (column = 3; column <= NF; column++) {
        a = other[column]; b = $column
        if ((a == "-") != (b == "-") || (a != "-" && (a - b > limit || b - a > limit))) {
          print $1 " " $2 ": " a " ps with the committed SDC, " b " ps with the plain one"
        }
      }
      delete first[key]
    }
    END { for (key in first) { split(key, part, FS); print "only in the committed read-back: " part[2] } }' "$1" "$2"
}

rows=()
for level in $levels; do
  name=${design[$level]}
  for mode in $modes; do
    for corner in $corners; do
      row="$level $mode $corner"
      plain=${sdc:-$views/$name/${name}_${mode}_${view_corner[$corner]}.sdc}
      if ! liberty=$(flow/handoff/cell_liberty.sh $level $corner "$out/liberty"); then
        fail "$row: no standard-cell Liberty"
        continue
      fi
      macros=
      if [ $level = top ]; then
        liberty="$liberty $sram_liberty $views/mlse_tile/mlse_tile_${view_corner[$corner]}.lib"
        macros="mlse_tile fakeram7_128x64"
      fi
      for file in "$plain" constraints/$name.$mode.sdc; do
        [ -s "$file" ] || fail "$row: no $file"
      done

      # The committed SDC, then the plain one, each in a session of its own
      status=0
      for kind in committed plain; do
        source_sdc=$plain
        original=0
        if [ $kind = committed ]; then
          source_sdc=constraints/$name.$mode.sdc
          original=1
        fi
        log=$out/$name.$mode.$corner.$kind.log
        HANDOFF_DESIGN=$name HANDOFF_SDC=$source_sdc HANDOFF_ORIGINAL=$original HANDOFF_MACROS="$macros" \
        HANDOFF_FIGURES=$out/$name.$mode.$corner.$kind.tsv HANDOFF_LIBERTY="$liberty" \
        HANDOFF_NETLIST=$views/$name/$name.v HANDOFF_SPEF=$views/$name/$name.spef \
          timeout 3600 sta -threads 2 -no_splash -exit flow/handoff/read_back.tcl > "$log" 2>&1
        if [ $? -ne 0 ] || grep -q '^FAIL' "$log" || ! [ -s "$out/$name.$mode.$corner.$kind.tsv" ]; then
          grep '^FAIL' "$log" | sed "s/^FAIL /FAIL $row $kind: /"
          grep -q '^FAIL' "$log" || fail "$row $kind: sta failed, see $log"
          failed=1
          status=1
        fi
      done
      if [ $status -ne 0 ]; then
        rows+=("$(printf '%-5s %-6s %-3s  %s' $level $mode $corner 'no figures')")
        continue
      fi

      read -r plain_setup plain_hold < <(awk -F '\t' '$1 == "worst" { printf "%s ", $3 } END { print "" }' \
        "$out/$name.$mode.$corner.plain.tsv")
      read -r committed_setup committed_hold < <(awk -F '\t' '$1 == "worst" { printf "%s ", $3 } END { print "" }' \
        "$out/$name.$mode.$corner.committed.tsv")
      ports=$(grep -c '^port' "$out/$name.$mode.$corner.plain.tsv")
      verdict=PASS

      # Against the committed SDC, port by port
      mapfile -t apart < <(differences "$out/$name.$mode.$corner.committed.tsv" "$out/$name.$mode.$corner.plain.tsv")
      if [ ${#apart[@]} -gt 0 ]; then
        for line in "${apart[@]:0:10}"; do
          fail "$row: $line"
        done
        [ ${#apart[@]} -le 10 ] || echo "FAIL $row: and $((${#apart[@]} - 10)) more"
        verdict=FAIL
      fi

      # Against sign-off's own run
      facts=$signoff/$name/timing/$mode/$corner/sta.tsv
      signoff_setup=-
      signoff_hold=-
      if [ $compare_signoff = 1 ] && [ ! -s "$facts" ]; then
        fail "$row: no $facts"
        verdict=FAIL
      elif [ $compare_signoff = 1 ]; then
        read -r signoff_setup signoff_hold < <(signoff_worst "$facts")
        if [ -z "${signoff_hold:-}" ]; then
          fail "$row: cannot read the worst slacks in $facts"
          signoff_setup=-
          signoff_hold=-
          verdict=FAIL
        else
          for check in setup hold; do
            eval "ours=\$plain_$check theirs=\$signoff_$check"
            if awk -v a="$ours" -v b="$theirs" -v limit="$limit" \
                 'BEGIN { exit !(a == "-" || a - b > limit || b - a > limit) }'; then
              fail "$row: $check $ours ps against $theirs ps in sign-off's run"
              verdict=FAIL
            fi
          done
        fi
      fi
      [ $verdict = PASS ] || failed=1
      rows+=("$(printf '%-5s %-6s %-3s %9s %9s %9s %9s %9s %9s %6s  %s' $level $mode $corner \
        "$plain_setup" "$plain_hold" "$committed_setup" "$committed_hold" "$signoff_setup" "$signoff_hold" \
        "$ports" $verdict)")
    done
  done
done

echo
printf '%-5s %-6s %-3s %19s %19s %19s %6s\n' level mode cnr "plain SDC" "committed SDC" "sign-off" ports
printf '%-5s %-6s %-3s %9s %9s %9s %9s %9s %9s\n' "" "" "" setup hold setup hold setup hold
printf '%s\n' "${rows[@]}"
if [ $failed -ne 0 ]; then
  echo "READ-BACK FAIL"
  exit 1
fi
if [ $compare_signoff = 0 ]; then
  echo "the committed SDC only, with no sign-off run ($signoff does not exist)" > "$out/compared"
  echo "READ-BACK PASS against the committed SDC only: no sign-off figures, $signoff does not exist"
  exit 0
fi
echo "the committed SDC and sign-off's run in $signoff" > "$out/compared"
echo "READ-BACK PASS"
