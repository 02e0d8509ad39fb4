#!/bin/bash
# Builds the memory unit benches with Verilator and runs every test.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${BUILD_DIR:-$root/build/memory}
mkdir -p "$out"
cd "$root"

passed=0
failed=0

# A run passes with one BENCH PASS line and no failure. With "fails" first, it must stop on an
# assertion instead.
run() {
  local want=pass
  if [ "$1" = fails ]; then
    want=fail
    shift
  fi
  local bench=$1
  shift
  local log="$out/$bench.$(echo "$*" | tr ' +=' '_..').log"
  "$out/$bench/V$bench" "$@" >"$log" 2>&1
  local got=fail
  if [ "$(grep -c '^BENCH PASS' "$log")" = 1 ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
    got=pass
  elif [ "$want" = fail ] && ! grep -q 'Assertion failed' "$log"; then
    got=other
  fi
  if [ "$got" = "$want" ]; then
    passed=$((passed + 1))
    echo "pass $bench $* ($(grep -m1 "^${bench%_m[0-9]}:" "$log" | cut -c1-100))"
  else
    failed=$((failed + 1))
    echo "FAIL $bench $* (see $log)"
  fi
}

# build NAME BENCH [options]: the bench built under NAME, for example with another survivor count
build() {
  local name=$1
  local bench=$2
  shift 2
  verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module "$bench" -Mdir "$out/$name" -o "V$name" -f "$here/$bench.f" "$@" >"$out/$name.build.log" 2>&1 || {
    echo "FAIL build of $name (see $out/$name.build.log)"
    failed=$((failed + 1))
    return 1
  }
}

if build path_memory_tb path_memory_tb; then
  run path_memory_tb +aligned=1
  run path_memory_tb +aligned=0 +issue_percent=70 +seed=2
  run path_memory_tb +aligned=0 +issue_percent=95 +windows=4 +seed=3
  run path_memory_tb +aligned=1 +reset_at=3000 +seed=4
  run path_memory_tb +aligned=0 +issue_percent=50 +reset_at=10007 +seed=5
  run fails path_memory_tb +overflow=1
fi

for m in 5 9; do
  if build path_memory_tb_m$m path_memory_tb -GM=$m; then
    run path_memory_tb_m$m +aligned=1
    run path_memory_tb_m$m +aligned=0 +issue_percent=80 +seed=6
  fi
done

if build mbist_controller_tb mbist_controller_tb; then
  run mbist_controller_tb +seed=1
  run mbist_controller_tb +seed=2 +rounds=60
fi

for m in 5 9; do
  if build mbist_controller_tb_m$m mbist_controller_tb -GM=$m; then
    run mbist_controller_tb_m$m +seed=3
  fi
done

if build mbist_tb mbist_tb; then
  run mbist_tb
  run mbist_tb +stuck_macro=7 +stuck_addr=77 +stuck_bit=45 +stuck_value=0
  run mbist_tb +stuck_macro=0 +stuck_addr=0 +stuck_bit=0 +stuck_value=1
  run mbist_tb +stuck_macro=11 +stuck_addr=127 +stuck_bit=63 +stuck_value=0
  run mbist_tb +stuck_macro=19 +stuck_addr=201 +stuck_bit=17 +stuck_value=1
  run mbist_tb +stuck_macro=23 +stuck_addr=255 +stuck_bit=31 +stuck_value=0
  run mbist_tb +stuck_macro=16 +stuck_addr=50 +stuck_bit=9 +stuck_value=0 +stuck_macro2=3 +stuck_addr2=50 +stuck_bit2=20 +stuck_value2=0
  run mbist_tb +stuck_macro=14 +stuck_addr=9 +stuck_bit=20 +stuck_value=0 +stuck_macro2=14 +stuck_addr2=9 +stuck_bit2=3 +stuck_value2=0
  run mbist_tb +stuck_macro=9 +stuck_addr=64 +stuck_bit=62 +stuck_value=1 +stuck_macro2=9 +stuck_addr2=64 +stuck_bit2=33 +stuck_value2=1
  run mbist_tb +stuck_macro=4 +stuck_addr=120 +stuck_bit=2 +stuck_value=0 +stuck_macro2=21 +stuck_addr2=30 +stuck_bit2=5 +stuck_value2=1
fi

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
