#!/bin/sh
# Build and run the sample FIFO unit testbench with Verilator.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/unit_fifo}
mkdir -p "$out"

echo "building in $out"
verilator --binary --timing -j 2 --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
  --top-module sample_fifos_tb --Mdir "$out/obj" \
  "$root/rtl/maloja_pkg.sv" \
  "$root/rtl/sync_2ff.sv" \
  "$root/rtl/reset_sync.sv" \
  "$root/rtl/clock_gate.sv" \
  "$root/rtl/sample_ram.sv" \
  "$root/rtl/models/fakeregfile_128x64.v" \
  "$root/rtl/fifo_pointer_sync.sv" \
  "$root/rtl/fifo_event_sync.sv" \
  "$root/rtl/fifo_ul_write.sv" \
  "$root/rtl/fifo_ul_carrier.sv" \
  "$root/rtl/fifo_ul_read.sv" \
  "$root/rtl/fifo_dl_write.sv" \
  "$root/rtl/fifo_dl_read.sv" \
  "$root/rtl/sample_fifos.sv" \
  "$root/tests/unit/common/ICGx2_ASAP7_75t_R.v" \
  "$root/tests/unit/sample_fifos/sample_fifos_tb.sv" > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

# run each seed and clk_rf period
failed=0
for run in ${RUNS:-"+seed=1" "+seed=2 +rf_half_ps=2017 +verilator+rand+reset+2 +verilator+seed+2" "+seed=3 +rf_half_ps=2052 +verilator+rand+reset+2 +verilator+seed+3" "+seed=4 +rf_half_ps=2041 +verilator+rand+reset+1"}; do
  echo "run $run"
  "$out/obj/Vsample_fifos_tb" $run > "$out/run.log" 2>&1 || true
  grep -v "^- " "$out/run.log"
  if ! grep -q "^BENCH PASS" "$out/run.log" || grep -q "BENCH FAIL" "$out/run.log"; then
    failed=$((failed + 1))
  fi
done

# four-state run with Icarus
echo "run four-state"
iverilog -g2012 -o "$out/x.vvp" -s sample_fifos_x_tb \
  "$root/rtl/maloja_pkg.sv" \
  "$root/rtl/sync_2ff.sv" \
  "$root/rtl/reset_sync.sv" \
  "$root/rtl/clock_gate.sv" \
  "$root/rtl/sample_ram.sv" \
  "$root/rtl/models/fakeregfile_128x64.v" \
  "$root/rtl/fifo_pointer_sync.sv" \
  "$root/rtl/fifo_event_sync.sv" \
  "$root/rtl/fifo_ul_write.sv" \
  "$root/rtl/fifo_ul_carrier.sv" \
  "$root/rtl/fifo_ul_read.sv" \
  "$root/rtl/fifo_dl_write.sv" \
  "$root/rtl/fifo_dl_read.sv" \
  "$root/rtl/sample_fifos.sv" \
  "$root/tests/unit/common/ICGx2_ASAP7_75t_R.v" \
  "$root/tests/unit/sample_fifos/sample_fifos_x_tb.sv" > "$out/x_build.log" 2>&1 || { tail -30 "$out/x_build.log"; exit 1; }
vvp -n "$out/x.vvp" > "$out/x_run.log" 2>&1 || true
grep -v "finish called" "$out/x_run.log"
if ! grep -q "^BENCH PASS" "$out/x_run.log" || grep -q "BENCH FAIL" "$out/x_run.log"; then
  failed=$((failed + 1))
fi

if [ "$failed" -ne 0 ]; then
  echo "sample_fifos: $failed runs failed"
  exit 1
fi
echo "sample_fifos: all runs passed"
