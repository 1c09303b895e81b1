#!/bin/sh
# Usage: tb/cross/run.sh [CASE...]   builds the crossing bench in Verilator
# under $CROSS_BUILD and runs the cases named (all if none)
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${CROSS_BUILD:-$root/build/tb/cross}
jobs=${CROSS_JOBS:-2}
cases=${*:-"fab_idle fab_waiting core_idle core_waiting core_decode core_first core_answered core_answered_late f8_req_seen f8_req_sync f9_state f9_hresp"}
cd "$root"

# BUILD
mkdir -p "$build"
python3 tb/cross/wiring.py rtl "$build/cross_wiring.svh" "$build/files.txt"
# shellcheck disable=SC2046
if ! verilator --binary --timing -j "$jobs" --top-module psw_cross_tb --timescale 1ps/1ps \
  --public-flat-rw -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  -I"$build" --Mdir "$build/obj" -o psw_cross_tb \
  $(cat "$build/files.txt") tb/cross/psw_cross_tb.sv >"$build/build.log" 2>&1; then
  grep -A6 '%Error' "$build/build.log" | head -40
  echo "CROSS FAIL (build, see $build/build.log)"
  exit 1
fi

# RUNS
failed=0
for name in $cases; do
  log="$build/$name.log"
  timeout 60 "$build/obj/psw_cross_tb" "+case=$name" >"$log" 2>&1 || true
  if grep -q "^CASE PASS $name\$" "$log"; then
    printf '%-20s PASS\n' "$name"
  else
    failed=$((failed + 1))
    printf '%-20s FAIL  %s\n' "$name" "$(grep -m1 '^ERROR' "$log" || tail -n 1 "$log")"
  fi
done

if [ "$failed" -eq 0 ]; then
  echo "CROSS PASS"
else
  echo "CROSS FAIL"
  exit 1
fi
