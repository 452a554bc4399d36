#!/usr/bin/env bash
# deliberate test bug: the hold arc of one tile input made 10 ps kinder in the tile's FF view
set -eu -o pipefail

liberty=${1:-build/flow/handoff/mlse_tile/mlse_tile_fast.lib}
pin=${2:-scan_in[3]}
[ -s "$liberty" ] || { echo "no $liberty"; exit 1; }
python3 - "$liberty" "$pin" <<'SCRIPT'
import re
import sys

path, pin = sys.argv[1:]
text = open(path).read()
start = text.find(f'pin("{pin}")')
if start < 0:
    sys.exit(f"no pin {pin} in {path}")
end = text.find('pin("', start + 1)
end = len(text) if end < 0 else end
arc = text.find("timing_type : hold_rising;", start, end)
if arc < 0:
    sys.exit(f"{pin} has no hold_rising arc in {path}")
arc_end = text.find("timing()", arc)
arc_end = end if arc_end < 0 or arc_end > end else arc_end


def kinder(match):
    numbers = re.sub(r"-?\d+\.\d+", lambda number: f"{float(number.group()) - 10:.5f}", match.group(1))
    return f"values({numbers});"


group, count = re.subn(r"values\(([^;]*)\);", kinder, text[arc:arc_end])
if count != 2:
    sys.exit(f"{pin}: {count} tables in its hold_rising arc, expected 2")
open(path, "w").write(text[:arc] + group + text[arc_end:])
print(f"{path}: hold_rising of {pin} 10 ps kinder")
SCRIPT
