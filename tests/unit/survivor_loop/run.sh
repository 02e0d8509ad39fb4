#!/bin/bash
# Builds the survivor loop bench with Verilator and runs it against the loop model's vectors.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${BUILD_DIR:-$root/build/unit_loop}
mkdir -p "$out"
cd "$root"

passed=0
failed=0

# build M: the bench at M survivors
build() {
  local m=$1
  verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module survivor_loop_tb -GNUM_SURVIVORS="$m" -Mdir "$out/m$m" -o Vsurvivor_loop_tb \
    rtl/psp_pkg.sv rtl/rotation_table.sv rtl/survivor_unit.sv rtl/extension_selector.sv rtl/parent_crossbar.sv \
    rtl/phase_update.sv rtl/survivor_loop.sv "$here/survivor_loop_tb.sv" >"$out/m$m.build.log" 2>&1 || {
    echo "FAIL build at M = $m (see $out/m$m.build.log)"
    failed=$((failed + 1))
    return 1
  }
}

# run [fails] M NAME [model options]: vectors from the model, then the bench. With "fails" first, the run
# must stop on the assertion of the loop.
run() {
  local want=pass
  if [ "$1" = fails ]; then
    want=fail
    shift
  fi
  local m=$1
  local name=$2
  shift 2
  local vectors="$out/m$m.$name"
  local log="$vectors.log"
  if ! python3 "$here/loop_model.py" --survivors "$m" --out "$vectors" "$@" >"$log" 2>&1; then
    failed=$((failed + 1))
    echo "FAIL M=$m $name: the model stopped (see $log)"
    return
  fi
  local cycles
  cycles=$(wc -l <"$vectors/stim.hex")
  "$out/m$m/Vsurvivor_loop_tb" +vectors="$vectors" +cycles="$cycles" >>"$log" 2>&1
  local got=fail
  if [ "$(grep -c '^BENCH PASS' "$log")" = 1 ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
    got=pass
  elif [ "$want" = fail ] && ! grep -q 'set_settled' "$log"; then
    got=other
  fi
  if [ "$got" = "$want" ]; then
    passed=$((passed + 1))
    echo "pass M=$m $name ($(grep -m1 '^checked' "$log"))"
  else
    failed=$((failed + 1))
    echo "FAIL M=$m $name (see $log)"
  fi
}

if build 8; then
  run 8 short --seed 1
  run 8 reset --seed 2 --reset-at 3001
  run 8 bursts --seed 3 --bubble-rate 0.5 --cycles 9000
  run 8 dense --seed 4 --bubble-rate 0.02 --noise 2
  run 8 default_window --seed 5 --lead-in 64 --body 384 --tail 64 --cycles 14000 --apply-at 7000
  run 8 minus_256 --seed 11 --minus-256-starts 1 --minus-256-steps 0.1
  run fails 8 bad_apply --seed 6 --apply-guard -1
fi

for m in 5 9; do
  if build $m; then
    run $m short --seed $((10 + m))
    run $m reset --seed $((20 + m)) --reset-at 2002 --apply-at 4000
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
