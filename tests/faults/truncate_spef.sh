#!/usr/bin/env bash
# deliberate test bug: a SPEF cut after the first half of its nets
set -eu -o pipefail

spef=$1
nets=$(grep -c '^\*D_NET' "$spef")
[ "$nets" -gt 1 ] || { echo "no nets in $spef"; exit 1; }
awk -v keep=$((nets / 2)) '/^\*D_NET/ && ++count > keep { exit } { print }' "$spef" > "$spef.cut"
mv "$spef.cut" "$spef"
echo "$spef keeps $((nets / 2)) of $nets nets"
