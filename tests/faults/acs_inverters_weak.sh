#!/usr/bin/env bash
# deliberate test bug: every ACS inverter of the tile's final netlist above the
# smallest drive is swapped for INVx1, which slows the path metric recursion
set -eu

netlist=${1:-build/signoff/mlse_tile/layout/final.v}
pattern='^(\s*)INVx([2-9]|1[0-9])_ASAP7_75t_S?L( +\\u_acs/)'
count=$(grep -c -E "$pattern" "$netlist" || true)
[ "$count" -gt 0 ] || { echo "no ACS inverter above INVx1 in $netlist"; exit 1; }
sed -i -E "s%$pattern%\1INVx1_ASAP7_75t_L\3%" "$netlist"
echo "$count ACS inverters swapped for INVx1_ASAP7_75t_L"
