#!/usr/bin/env bash
# The testbench's runs of one design description in the simulator's four
# states, every register and memory starting from X.
#
# The sign-off bench runs in two states from zeros, so a register that has
# lost a reset to 0 still starts at 0 there, and its next reset can go
# unseen. Here it starts at X, and the bench sees the wrong output.
#
# usage: FOUR_STATE_SIM='COMMAND' run.sh --design JSON --out DIR [--jobs N]
#          [--run NAME]... [--library FILE]... [--define NAME]...
#
# A run is named as sign-off names it: its plusargs without '+', joined
# by ','. It passes when the simulator exits 0, no line holds BENCH FAIL or
# ERROR, and the last line before the simulator's own closing line is
# BENCH PASS. A run that times out, crashes or ends without a verdict fails,
# and so does a --run name that the description does not hold.
set -u -o pipefail
cd "$(dirname "$0")/../.."

design=""
out=""
jobs=4
only=()
models=()

while (($#)); do
  case "$1" in
    --design) design=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --run) only+=("$2"); shift 2 ;;
    --library) models+=(--library "$2"); shift 2 ;;
    --define) models+=(--define "$2"); shift 2 ;;
    *) echo "four-state: FAIL: unknown argument $1" >&2; exit 2 ;;
  esac
done

fail() {
  echo "four-state: FAIL: $*"
  exit 1
}

[[ -n $design && -n $out ]] || fail "usage: $0 --design JSON --out DIR [--jobs N] [--run NAME]... [--library FILE]... [--define NAME]..."
[[ -n ${FOUR_STATE_SIM:-} ]] || fail "FOUR_STATE_SIM must hold the simulator command"
[[ -f $design ]] || fail "missing file $design"
[[ $jobs =~ ^[1-9][0-9]*$ ]] || fail "--jobs must be a positive number, not '$jobs'"

# Top, sources, first clock and runs from the design description: one
# line each for top, period, sources, then one line per run
plan=$(python3 - "$design" <<'EOF'
import json, sys
d = json.load(open(sys.argv[1]))
b = d["bench"]
print(b["top"])
print(d["clocks"][0]["period_ns"])
print(" ".join(d["files"] + b["files"]))
for args in b["plusargs"]:
    print(args)
EOF
) || fail "cannot read $design"

mapfile -t lines <<< "$plan"
top=${lines[0]}
period=${lines[1]}
read -ra sources <<< "${lines[2]}"
runs=("${lines[@]:3}")
((${#runs[@]} > 0)) || fail "$design names no bench runs"
for file in "${sources[@]}"; do
  [[ -f $file ]] || fail "missing file $file, named by $design"
done

name_of() {
  local args=$1
  args=${args//+/}
  echo "${args// /,}"
}

# The runs asked for, each of which must exist
selected=()
if ((${#only[@]} > 0)); then
  for want in "${only[@]}"; do
    found=0
    for args in "${runs[@]}"; do
      if [[ $(name_of "$args") == "$want" ]]; then
        selected+=("$args")
        found=1
      fi
    done
    ((found)) || fail "no run named $want in $design"
  done
else
  selected=("${runs[@]}")
fi

rm -rf "$out"
mkdir -p "$out"
read -ra simulator <<< "$FOUR_STATE_SIM"

run_one() {
  local args=$1
  local name
  name=$(name_of "$args")
  local plusargs="$out/$name.plusargs"
  # Each plusarg on a line of its own, with the first clock's period last
  # as sign-off adds it
  printf '%s\n' $args "+period_ns=$period" > "$plusargs"
  "${simulator[@]}" --top "$top" --log "$out/$name.log" --plusargs "$plusargs" "${models[@]}" \
    "${sources[@]}" > "$out/$name.stderr" 2>&1
  echo $? > "$out/$name.status"
}

# At most --jobs runs at once
running=0
for args in "${selected[@]}"; do
  if ((running >= jobs)); then
    wait -n
    running=$((running - 1))
  fi
  run_one "$args" &
  running=$((running + 1))
done
wait

passed=0
failed=0
for args in "${selected[@]}"; do
  name=$(name_of "$args")
  log=$out/$name.log
  status=$(cat "$out/$name.status" 2>/dev/null || echo none)
  reason=""
  if [[ ! -s $log ]]; then
    reason="no log, exit $status: $(head -c 300 "$out/$name.stderr")"
  elif [[ $status != 0 ]]; then
    reason="exit $status"
    grep -q "timed out" "$out/$name.stderr" && reason="timed out, exit $status"
  elif grep -q "BENCH FAIL" "$log"; then
    reason="BENCH FAIL"
  elif grep -q "^ERROR" "$log"; then
    reason="an error or failed assertion"
  elif [[ $(grep -v '^simulate: ' "$log" | tail -n 1) != "BENCH PASS" ]]; then
    reason="the last line is not BENCH PASS"
  fi
  if [[ -z $reason ]]; then
    echo "four-state: $name: pass ($(sed -n 's/^simulate: .* took \([0-9]*\) s.*/\1/p' "$log") s)"
    passed=$((passed + 1))
  else
    echo "four-state: $name: FAIL: $reason (log $log)"
    grep -m 3 "BENCH FAIL" "$log" 2>/dev/null | sed 's/^/  /'
    grep -m 3 "^ERROR" "$log" 2>/dev/null | sed 's/^/  /'
    grep -m 3 -E "timed out|not on PATH|missing file" "$out/$name.stderr" 2>/dev/null | sed 's/^/  /'
    failed=$((failed + 1))
  fi
done

echo "four-state: $design: $passed passed, $failed failed"
((failed == 0 && passed > 0))
