#!/bin/bash
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${BUILD_DIR:-$root/build/unit_control}
mkdir -p "$out"

rtl="$root/rtl/psp_pkg.sv $root/rtl/sync_2ff.sv $root/rtl/sync_2ff_preset.sv $root/rtl/reset_sync.sv
     $root/rtl/handshake_sender.sv $root/rtl/handshake_receiver.sv $root/rtl/control_ring.sv
     $root/rtl/config_sync.sv $root/rtl/jtag_tap.sv $root/rtl/mbist_sync.sv
     $root/models/AO22x1_ASAP7_75t_R.sv"
models="$root/tb/bench_models.sv $root/models/fakeregfile_128x64.sv $root/models/fakeram7_256x32.sv
        $root/models/ICGx1_ASAP7_75t_R.sv $root/rtl/clock_gate.sv"

passed=0
failed=0

run() {
  local bench=$1
  shift
  local log="$out/$bench.$(echo "$*" | tr ' +=' '_..').log"
  "$out/$bench/V$bench" "$@" >"$log" 2>&1
  if [ "$(grep -c '^BENCH PASS' "$log")" = 1 ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
    passed=$((passed + 1))
    echo "pass $bench $*"
  else
    failed=$((failed + 1))
    echo "FAIL $bench $* (see $log)"
  fi
}

build() {
  local bench=$1
  shift
  verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module "$bench" \
    -Mdir "$out/$bench" "$@" "$here/$bench.sv" >"$out/$bench.build.log" 2>&1 || {
    echo "FAIL build of $bench (see $out/$bench.build.log)"
    failed=$((failed + 1))
    return 1
  }
}

if build control_tb $rtl; then
  for test in ring apply snapshot ring_reset clk_reset tap tap_reset mbist mbist_reset; do
    run control_tb +test=$test
  done
fi

if build models_tb $models; then
  run models_tb
  run models_tb +fault_inst=u_regfile +fault_addr=77 +fault_bit=40 +fault_value=1
  run models_tb +fault_inst=u_ram +fault_addr=200 +fault_bit=3 +fault_value=0
fi

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
