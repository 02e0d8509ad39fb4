#!/bin/bash
# Builds the top-level testbench with Verilator and runs every plusargs entry of design.json.
# Usage: tests/run_bench.sh [--no-build] [NAME_PATTERN]   (run from the project's root)
# DESCRIPTION names the design description (default design.json): its sources, runs and clk period.
# SIMULATOR=four-state runs each entry in the four-state simulator instead (tools/simulate.sh), with seed SEED.
set -u

root=$(pwd)
out=${BENCH_OUT:-$root/build/bench/run}
threads=${THREADS:-2}
build=1
if [ "${1:-}" = "--no-build" ]; then
  build=0
  shift
fi
pattern=${1:-.}

mkdir -p "$out"
description=${DESCRIPTION:-design.json}
python3 - "$root/$description" "$out" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
with open(sys.argv[2] + "/files.f", "w") as handle:
    handle.write("\n".join(design["files"] + design["bench"]["files"]) + "\n")
with open(sys.argv[2] + "/plusargs.txt", "w") as handle:
    handle.write("\n".join(design["bench"]["plusargs"]) + "\n")
with open(sys.argv[2] + "/period.txt", "w") as handle:
    handle.write(str(design["clocks"][0]["period_ns"]) + "\n")
EOF

simulator=${SIMULATOR:-verilator}
seed=${SEED:-1}

# BUILD
if [ "$simulator" = verilator ] && [ $build -eq 1 ]; then
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$threads" --top-module psp_detector_tb \
    -Mdir "$out/obj" -f "$out/files.f" models/*.sv > "$out/build.log" 2>&1 \
    || { tail -30 "$out/build.log"; exit 1; }
fi

# RUNS
# Verilator adds its own lines, starting with a dash, after the bench's last line.
period=$(cat "$out/period.txt")
failed=0
total=0
while read -r args; do
  [ -z "$args" ] && continue
  echo "$args" | grep -q -- "$pattern" || continue
  name=$(echo "$args" | tr -d '+' | tr ' ' ',')
  start=$(date +%s.%N)
  if [ "$simulator" = four-state ]; then
    bash tools/simulate.sh "$out/files.f" psp_detector_tb "$seed" "$threads" $args +period_ns="$period" \
      > "$out/$name.log" 2>&1
  else
    "$out/obj/Vpsp_detector_tb" $args +period_ns="$period" > "$out/$name.log" 2>&1
  fi
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$out/$name.log" | tail -1)
  total=$((total + 1))
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|assertion failed\|%Error" "$out/$name.log"; then
    printf "PASS %6.2f s  %s\n" "$seconds" "$name"
  else
    printf "FAIL %6.2f s  %s\n" "$seconds" "$name"
    grep -m 3 "^ERROR" "$out/$name.log"
    failed=$((failed + 1))
  fi
done < "$out/plusargs.txt"
echo "$((total - failed)) passed, $failed failed"
test $failed -eq 0
