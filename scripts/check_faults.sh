#!/usr/bin/env bash
# Plant each fault of tests/faults in a copy of the project and require its check to catch it
set -u -o pipefail

cd "$(dirname "$0")/.."
work=build/faults
seconds=1800
lists=(tests/faults/faults.toml tests/faults/long.toml)
keep=0
selected=()

usage() {
  echo "usage: $0 [--work DIR] [--timeout SECONDS] [--list FILE] [--keep] [NAME...]" >&2
  echo "FAULTS FAIL bad arguments"
  exit 2
}

given_lists=()
while [ $# -gt 0 ]; do
  case $1 in
    --work) [ $# -ge 2 ] || usage; work=$2; shift 2 ;;
    --timeout) [ $# -ge 2 ] || usage; seconds=$2; shift 2 ;;
    --list) [ $# -ge 2 ] || usage; given_lists+=("$2"); shift 2 ;;
    --keep) keep=1; shift ;;
    -*) usage ;;
    *) selected+=("$1"); shift ;;
  esac
done
[ ${#given_lists[@]} -eq 0 ] || lists=("${given_lists[@]}")
[[ $seconds =~ ^[0-9]+$ ]] || usage

for tool in git tar patch timeout python3; do
  command -v $tool > /dev/null || { echo "FAULTS FAIL: $tool not found"; exit 1; }
done
mkdir -p "$work/logs"
work=$(cd "$work" && pwd)
logs=$work/logs

# Fault table, one line per fault, its fields apart by the unit separator
table=$work/faults.txt
python3 - "$table" "${lists[@]}" <<'EOF' || { echo "FAULTS FAIL: fault lists unreadable"; exit 1; }
import re
import sys
import tomllib

keys = {"name", "patch", "build", "command", "says", "needs", "fails", "release"}
rows = []
for path in sys.argv[2:]:
    with open(path, "rb") as handle:
        faults = tomllib.load(handle).get("fault", [])
    for fault in faults:
        unknown = set(fault) - keys
        missing = {"name", "command", "says"} - set(fault)
        if unknown or missing:
            sys.exit(f"{path}: fault {fault.get('name', '?')}: unknown {sorted(unknown)}, missing {sorted(missing)}")
        if not re.fullmatch(r"[a-z0-9_]+", fault["name"]):
            sys.exit(f"{path}: fault name {fault['name']!r} is not lower case letters, digits and _")
        if "patch" not in fault and "build" not in fault:
            sys.exit(f"{path}: fault {fault['name']} has neither patch nor build")
        fields = [fault["name"], fault.get("patch", ""), fault.get("build", ""), fault["command"],
                  fault["says"], " ".join(fault.get("needs", []))]
        if any("\x1f" in field or "\n" in field for field in fields):
            sys.exit(f"{path}: fault {fault['name']} has a separator or line break in a field")
        rows.append("\x1f".join(fields))
names = [row.split("\x1f")[0] for row in rows]
if len(set(names)) != len(names):
    sys.exit("fault names repeat")
with open(sys.argv[1], "w") as handle:
    handle.write("".join(row + "\n" for row in rows))
EOF

names=() patches=() builds=() commands=() says=() needs=()
while IFS=$'\x1f' read -r name patch build command text files; do
  if [ ${#selected[@]} -gt 0 ] && [[ ! " ${selected[*]} " =~ " $name " ]]; then
    continue
  fi
  names+=("$name") patches+=("$patch") builds+=("$build") commands+=("$command")
  says+=("$text") needs+=("$files")
done < "$table"
if [ ${#names[@]} -eq 0 ]; then
  echo "FAULTS FAIL: no fault selected"
  exit 1
fi

# A copy of the work tree, with the built files that the check reads. The
# files are copied, never linked, so that a damage script cannot reach the
# real build through them.
make_copy() {
  local copy=$1 pattern file
  rm -rf "$copy"
  mkdir -p "$copy/build"
  git ls-files -z -c -o --exclude-standard |
    while IFS= read -r -d '' file; do
      [ -e "$file" ] && printf '%s\0' "$file"
    done | tar --null -T - -cf - | tar -xf - -C "$copy" || return 1
  for pattern in $2; do
    for file in $pattern; do
      if [ ! -f "$file" ]; then
        echo "no $file"
        return 1
      fi
      cp --parents "$file" "$copy/" || return 1
    done
  done
}

# Run one command in a copy, with its output in a log
run_in() {
  local copy=$1 log=$2 command=$3
  (cd "$copy" && timeout -k 30 "$seconds" bash -c "$command") > "$log" 2>&1
}

results=()
failed=0
result() {
  results+=("$(printf '%-26s %-8s %6s  %s' "$1" "$2" "$3" "$4")")
  [[ $2 =~ ^(caught|passes)$ ]] || failed=1
}

# Clean copy: every command must pass on it
clean=$work/clean
all_needs=$(printf '%s\n' "${needs[@]}" | tr ' ' '\n' | awk 'NF && !seen[$0]++' | tr '\n' ' ')
echo "clean copy in $clean"
if ! message=$(make_copy "$clean" "$all_needs"); then
  echo "FAULTS FAIL: clean copy: $message"
  exit 1
fi
declare -A clean_status=()
for index in "${!names[@]}"; do
  command=${commands[$index]}
  [ -z "${clean_status[$command]:-}" ] || continue
  log=$logs/clean.$(printf '%02d' $index).log
  echo "clean: $command"
  start=$(date +%s)
  run_in "$clean" "$log" "$command"
  status=$?
  seconds_taken=$(($(date +%s) - start))
  if [ $status -eq 0 ]; then
    clean_status[$command]=passes
    result clean passes $seconds_taken "$command: $(grep -v '^\s*$' "$log" | tail -n 1)"
  elif [ $status -eq 124 ]; then
    clean_status[$command]=timeout
    result clean timeout $seconds_taken "$command, see $log"
  else
    clean_status[$command]=fails
    result clean fails $seconds_taken "$command: exit $status, see $log"
  fi
done

# Each fault in a copy of its own
for index in "${!names[@]}"; do
  name=${names[$index]}
  copy=$work/$name
  log=$logs/$name.log
  echo "fault: $name"
  if ! message=$(make_copy "$copy" "${needs[$index]}"); then
    result "$name" error 0 "copy: $message"
    continue
  fi
  if [ -n "${patches[$index]}" ] &&
     ! (cd "$copy" && patch -p1 --batch --forward -s -i "${patches[$index]}") > "$logs/$name.patch.log" 2>&1; then
    result "$name" error 0 "${patches[$index]} does not apply, see $logs/$name.patch.log"
    continue
  fi
  if [ -n "${builds[$index]}" ] && ! run_in "$copy" "$logs/$name.build.log" "${builds[$index]}"; then
    result "$name" error 0 "build failed, see $logs/$name.build.log"
    continue
  fi

  start=$(date +%s)
  run_in "$copy" "$log" "${commands[$index]}"
  status=$?
  seconds_taken=$(($(date +%s) - start))
  line=$(grep -m 1 -F -- "${says[$index]}" "$log")
  if [ "${clean_status[${commands[$index]}]}" != passes ]; then
    result "$name" unproven $seconds_taken "exit $status, but the check does not pass on the clean copy: ${line:-see $log}"
  elif [ $status -eq 0 ]; then
    result "$name" missed $seconds_taken "the check passes on the bad input, see $log"
  elif [ $status -eq 124 ]; then
    result "$name" timeout $seconds_taken "see $log"
  elif [ -z "$line" ]; then
    result "$name" wrong $seconds_taken "exit $status without '${says[$index]}', see $log"
  else
    result "$name" caught $seconds_taken "$line"
  fi
  [ $keep -eq 1 ] || rm -rf "$copy"
done

[ $keep -eq 1 ] || rm -rf "$clean"

echo
printf '%-26s %-8s %6s  %s\n' input result "time s" "line seen"
printf '%s\n' "${results[@]}"
if [ $failed -ne 0 ]; then
  echo "FAULTS FAIL"
  exit 1
fi
echo "FAULTS PASS: ${#names[@]} faults caught, their checks pass on the clean copy"
