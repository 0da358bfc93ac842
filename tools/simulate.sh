#!/usr/bin/env bash
# Simulation in Poppy, four-state from X: netlists and the RTL testbench
set -u -o pipefail

top=""
log=""
wall=600
threads=4
libraries=()
defines=()
plusargs=()
sources=()

while (($#)); do
  case "$1" in
    --top) top=$2; shift 2 ;;
    --log) log=$2; shift 2 ;;
    --timeout) wall=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --library) libraries+=(-v "$2"); shift 2 ;;
    --define) defines+=("+define+$2"); shift 2 ;;
    --plusargs)
      [[ -f $2 ]] || { echo "simulate: missing file $2" >&2; exit 2; }
      mapfile -t plusargs < "$2"
      shift 2 ;;
    -*) echo "simulate: unknown option $1" >&2; exit 2 ;;
    *) sources+=("$1"); shift ;;
  esac
done

if [[ -z $top || -z $log || ${#sources[@]} -eq 0 ]]; then
  echo "usage: $0 --top NAME --log FILE [--timeout SECONDS] [--threads N]" \
    "[--library FILE]... [--define NAME]... [--plusargs FILE] SOURCE..." >&2
  exit 2
fi

if ! command -v poppy > /dev/null; then
  echo "simulate: the simulator (poppy) is not on PATH" >&2
  exit 2
fi

for file in "${sources[@]}" "${libraries[@]}"; do
  [[ $file == -v ]] && continue
  [[ -f $file ]] || { echo "simulate: missing file $file" >&2; exit 2; }
done

# Four states are the default. -nospecify leaves the cells' zero-delay
# function, so the timing checks cannot turn a notifier into X.
start=$(date +%s)
timeout --kill-after=10 "$wall" poppy sim --top "$top" -nospecify --timescale 1ns/10ps \
  --threads "$threads" --build-threads "$threads" \
  "${defines[@]}" "${libraries[@]}" "${sources[@]}" "${plusargs[@]}" > "$log" 2>&1
status=$?
echo "simulate: $top took $(( $(date +%s) - start )) s, exit $status" >> "$log"

if ((status == 124 || status == 137)); then
  echo "simulate: $top timed out after $wall s (log $log)" >&2
  exit 3
fi
exit $status
