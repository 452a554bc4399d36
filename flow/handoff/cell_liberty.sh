#!/usr/bin/env bash
# Standard-cell Liberty of one corner for the hand-off's timing sessions
set -eu -o pipefail

if [ $# -ne 3 ] || ! [[ $1 =~ ^(tile|top)$ ]] || ! [[ $2 =~ ^(SS|FF|TT)$ ]]; then
  echo "usage: $0 tile|top SS|FF|TT DIR" >&2
  exit 2
fi
level=$1
corner=$2
folder=$3
root=$(cd "$(dirname "$0")/../.." && pwd)
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
declare -A variable=([SS]=WC_NLDM_LIB_FILES [FF]=BC_NLDM_LIB_FILES [TT]=TC_NLDM_LIB_FILES)

mkdir -p "$folder"
folder=$(cd "$folder" && pwd)
files=$(make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$root/flow/$level/config.mk" \
          WORK_HOME="$folder/orfs" "print-${variable[$corner]}" 2> /dev/null | sed -n "s/^${variable[$corner]}: //p")
if [ -z "${files// /}" ]; then
  echo "no ${variable[$corner]} from the platform" >&2
  exit 1
fi

# OpenSTA passes no clock edge through an ICG whose test enable is held at 1,
# so in shift mode the registers behind the tile's clock gates would go
# untimed. The copies drop that condition from the gate's clock arc, as
# sign-off's timing does.
list=()
for file in $files; do
  [ -s "$file" ] || { echo "no $file" >&2; exit 1; }
  if zcat -f "$file" | grep 'cell (ICG' > /dev/null; then
    copy=$folder/$(basename "${file%.gz}")
    zcat -f "$file" | awk '
      previous ~ /timing_type : combinational_fall;/ && $0 ~ /when : "\(ENA\) \+ \(!ENA \* SE\)";/ { previous = $0; next }
      { previous = $0; print }' > "$copy.tmp"
    mv "$copy.tmp" "$copy"
    file=$copy
  fi
  list+=("$file")
done
echo "${list[@]}"
