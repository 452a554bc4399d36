#!/usr/bin/env bash
# deliberate test bug: the sign-off's per-instance power table ends in a cut line
set -eu -o pipefail

table=$1
[ -s "$table" ] || { echo "no table $table"; exit 1; }
printf 'u_cut_instance\tBUFx2_ASAP7_75t_L\t1e-6\n' >> "$table"
echo "$table ends in a cut line"
