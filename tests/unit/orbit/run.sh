#!/bin/sh
# Build and run the orbit propagator testbench with Verilator
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$root/build/unit_orbit/bench
mkdir -p "$work"
cd "$root"

sources="rtl/maloja_pkg.sv rtl/clock_gate.sv rtl/sync_2ff.sv rtl/ephemeris_ram.sv
  rtl/models/fakeram_256x64.v rtl/gnss_fifo.sv rtl/gnss_fix_collector.sv rtl/orbit_mac.sv
  rtl/orbit_engine.sv rtl/orbit_propagator.sv
  tests/unit/common/ICGx2_ASAP7_75t_R.v tests/unit/orbit/orbit_propagator_tb.sv"
tests=${*:-cases loops hold manual gnss links ephemeris reset}

echo "== building"
if ! verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style --assert \
     --x-assign unique --x-initial unique \
     --top-module orbit_propagator_tb -Mdir "$work/obj" $sources > "$work/build.log" 2>&1; then
  echo "== BUILD FAILED, see $work/build.log"
  exit 1
fi

failed=0
for test in $tests; do
  echo "== test=$test: running"
  "$work/obj/Vorbit_propagator_tb" "+test=$test" +verilator+rand+reset+2 +verilator+seed+7 2>&1 \
    | tee "$work/$test.log"
  if [ "$(grep -c 'BENCH FAIL\|%Error\|Assertion failed' "$work/$test.log")" != 0 ] \
     || [ "$(tail -n 5 "$work/$test.log" | grep -c 'BENCH PASS')" = 0 ]; then
    echo "== test=$test: FAILED"
    failed=$((failed + 1))
  else
    echo "== test=$test: passed"
  fi
done

echo "== $failed test(s) failed"
[ "$failed" = 0 ]
