#!/bin/bash
# Builds the stream bench of the whole detector with Verilator and runs it on model-made streams.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${BUILD_DIR:-$root/build/unit_sequencer}
mkdir -p "$out"
cd "$root"

rtl="rtl/psp_pkg.sv $(ls rtl/*.sv | grep -v psp_pkg) tb/bench_models.sv $(ls models/*.sv)"

passed=0
failed=0

# CASES
# name, survivors, then the stream's options
cases=(
  "default 8 --windows 6 --seed 1"
  "long 8 --windows 30 --seed 2"
  "small 8 --windows 60 --lead-in 0 --body 72 --tail 56 --seed 3"
  "wide 8 --windows 20 --lead-in 96 --body 240 --tail 144 --seed 4"
  "odd 8 --windows 40 --lead-in 4 --body 96 --tail 60 --seed 5 --frequency 0.3"
  "full 8 --windows 16 --lead-in 0 --body 456 --tail 56 --seed 6"
  "five 5 --windows 14 --seed 7"
  "nine 9 --windows 14 --seed 8"
)

for entry in "${cases[@]}"; do
  set -- $entry
  name=$1
  survivors=$2
  shift 2
  python3 "$here/make_stream.py" "$out/case_$name" --survivors "$survivors" "$@" > "$out/case_$name.log" 2>&1 || {
    echo "FAIL stream $name (see $out/case_$name.log)"
    failed=$((failed + 1))
  }
done

# BUILDS
build() {
  local survivors=$1
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module stream_tb \
    -GNUM_SURVIVORS="$survivors" -Mdir "$out/stream_m$survivors" $rtl "$here/stream_tb.sv" \
    > "$out/stream_m$survivors.build.log" 2>&1 || {
    echo "FAIL build at $survivors survivors (see $out/stream_m$survivors.build.log)"
    failed=$((failed + 1))
    return 1
  }
}

run() {
  local survivors=$1
  shift
  local log="$out/run.$survivors.$(echo "$*" | tr ' +=/' '_..-').log"
  "$out/stream_m$survivors/Vstream_tb" "$@" >"$log" 2>&1
  if [ "$(grep -c '^BENCH PASS' "$log")" = 1 ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
    passed=$((passed + 1))
    echo "pass $survivors $*"
  else
    failed=$((failed + 1))
    echo "FAIL $survivors $* (see $log)"
  fi
}

if build 8; then
  for name in default long small wide odd full; do
    run 8 +case="$out/case_$name"
    run 8 +case="$out/case_$name" +source=60 +sink=30 +seed=3
    run 8 +case="$out/case_$name" +sink=3 +seed=9
  done
  run 8 +case="$out/case_default" +test=reset +source=70 +sink=60 +seed=4
  run 8 +case="$out/case_small" +test=reset +source=90 +sink=40 +seed=5
  run 8 +case="$out/case_default" +test=mbist +source=70 +sink=60 +seed=6
  run 8 +case="$out/case_wide" +test=mbist +sink=20 +seed=7
fi

for survivors in 5 9; do
  if build $survivors; then
    name=$([ "$survivors" = 5 ] && echo five || echo nine)
    run $survivors +case="$out/case_$name" +source=80 +sink=50 +seed=$survivors
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
