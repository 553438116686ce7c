#!/bin/sh
# Build and run the uplink corrector unit testbenches with Verilator and Icarus.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tests/unit/ul_corrector"
out=${OUT:-$root/build/unit_ul}
mkdir -p "$out"

rtl="$root/rtl/maloja_pkg.sv $root/rtl/clock_gate.sv $root/tests/unit/common/ICGx2_ASAP7_75t_R.v
  $root/rtl/ul_ingress.sv $root/rtl/ul_word_latch.sv $root/rtl/ul_phase_step.sv
  $root/rtl/ul_farrow_history.sv $root/rtl/ul_farrow_filter.sv $root/rtl/phase_accumulator.sv
  $root/rtl/sine_table.sv $root/rtl/complex_rotator.sv $root/rtl/ul_packer.sv $root/rtl/ul_corrector.sv"

status=0
for bench in ul_datapath_tb ul_corrector_tb; do
  echo "building $bench in $out/$bench"
  verilator --binary --timing --timescale 1ps/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module $bench --Mdir "$out/$bench" $rtl "$here/$bench.sv" \
    > "$out/$bench.build.log" 2>&1 || { tail -30 "$out/$bench.build.log"; exit 1; }
done

cd "$root"
echo "run ul_datapath_tb"
"$out/ul_datapath_tb/Vul_datapath_tb" | tee "$out/ul_datapath_tb.log"
grep "^BENCH " "$out/ul_datapath_tb.log" | tail -1 | grep -q "^BENCH PASS$" || status=1

for run in "+seed=1" "+seed=2" "+seed=3 +beats=20000"; do
  echo "run ul_corrector_tb $run"
  "$out/ul_corrector_tb/Vul_corrector_tb" $run | tee "$out/ul_corrector_tb.log"
  grep "^BENCH " "$out/ul_corrector_tb.log" | tail -1 | grep -q "^BENCH PASS$" || status=1
done
echo "run ul_xprop_tb with Icarus"
iverilog -g2012 -o "$out/ul_xprop_tb.vvp" -s ul_xprop_tb $rtl "$here/ul_xprop_tb.sv" > "$out/ul_xprop_tb.build.log" 2>&1 \
  || { tail -30 "$out/ul_xprop_tb.build.log"; exit 1; }
vvp -n "$out/ul_xprop_tb.vvp" | tee "$out/ul_xprop_tb.log"
grep "^BENCH " "$out/ul_xprop_tb.log" | tail -1 | grep -q "^BENCH PASS$" || status=1

if [ $status -eq 0 ]; then echo "all runs passed"; else echo "a run failed"; fi
exit $status
