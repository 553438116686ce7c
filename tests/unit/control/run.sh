#!/bin/sh
# Build and run the control unit testbenches with Verilator
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$root/build/unit_ctrl
mkdir -p "$work"
cd "$root"

common="rtl/maloja_pkg.sv rtl/clock_gate.sv rtl/reset_sync.sv rtl/sync_2ff.sv tests/unit/common/ICGx2_ASAP7_75t_R.v"
benches=${*:-crc16_tb clocks_resets_tb slot_controller_tb config_port_tb reset_unknown_tb}
failed=0

for bench in $benches; do
  case $bench in
    crc16_tb)           sources="rtl/crc16.sv" ;;
    clocks_resets_tb)   sources="rtl/clocks_resets.sv" ;;
    slot_controller_tb) sources="rtl/clocks_resets.sv rtl/slot_controller.sv" ;;
    config_port_tb)     sources="rtl/clocks_resets.sv rtl/crc16.sv rtl/config_registers.sv rtl/config_port.sv" ;;
    reset_unknown_tb)   sources="rtl/clocks_resets.sv rtl/slot_controller.sv rtl/crc16.sv rtl/config_registers.sv rtl/config_port.sv" ;;
    *) echo "unknown bench $bench"; exit 2 ;;
  esac

  # the four-state bench runs on Icarus, the others on Verilator
  echo "== $bench: building"
  rm -rf "$work/$bench"
  mkdir -p "$work/$bench"
  if [ "$bench" = reset_unknown_tb ]; then
    build="iverilog -g2012 -o $work/$bench/sim.vvp $common $sources tests/unit/control/$bench.sv"
    run="vvp -n $work/$bench/sim.vvp"
  else
    build="verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style --assert
           --top-module $bench -Mdir $work/$bench $common $sources tests/unit/control/$bench.sv"
    run="$work/$bench/V$bench"
  fi
  if ! $build > "$work/$bench.build.log" 2>&1; then
    echo "== $bench: BUILD FAILED, see $work/$bench.build.log"
    failed=$((failed + 1))
    continue
  fi

  echo "== $bench: running"
  $run 2>&1 | tee "$work/$bench.log"
  if [ "$(grep -c 'BENCH FAIL\|%Error\|Assertion failed' "$work/$bench.log")" != 0 ] \
     || [ "$(tail -n 5 "$work/$bench.log" | grep -c 'BENCH PASS')" = 0 ]; then
    echo "== $bench: FAILED"
    failed=$((failed + 1))
  else
    echo "== $bench: passed"
  fi
done

echo "== $failed bench(es) failed"
[ "$failed" = 0 ]
