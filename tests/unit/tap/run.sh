#!/bin/bash
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${BUILD_DIR:-$root/build/unit_tap}
mkdir -p "$out"

python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" "$root/design.json" \
  | sed "s|^|$root/|" > "$out/files.f"
verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module mbist_poll_tb \
  -Mdir "$out/mbist_poll_tb" "$root"/models/*.sv -f "$out/files.f" "$here/mbist_poll_tb.sv" \
  > "$out/build.log" 2>&1 || { echo "FAIL build of mbist_poll_tb (see $out/build.log)"; echo "0 passed, 1 failed"; exit 1; }

log="$out/mbist_poll_tb.log"
"$out/mbist_poll_tb/Vmbist_poll_tb" > "$log" 2>&1
grep -E '^(MBIST_STATUS|BENCH)' "$log"
if [ "$(grep -c '^BENCH PASS' "$log")" = 1 ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
  echo "1 passed, 0 failed"
else
  echo "0 passed, 1 failed"
  exit 1
fi
