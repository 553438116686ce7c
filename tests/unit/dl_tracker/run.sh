#!/bin/sh
# Build and run the downlink tracker unit testbenches with Verilator.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/unit_dl}
mkdir -p "$out"

rtl="-F $root/tests/unit/dl_tracker/sources.f"
flags="--binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style"

echo "building in $out"
verilator $flags --top-module dl_tracker_tb --Mdir "$out/obj" $rtl \
  "$root/tests/unit/dl_tracker/dl_tracker_tb.sv" > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

echo "building the tracker bench again with random initial values"
verilator $flags --x-initial unique --x-assign unique --top-module dl_tracker_tb --Mdir "$out/obj_random" $rtl \
  "$root/tests/unit/dl_tracker/dl_tracker_tb.sv" > "$out/build_random.log" 2>&1 || { tail -30 "$out/build_random.log"; exit 1; }

echo "building the datapath vector bench"
verilator $flags --top-module dl_datapath_tb --Mdir "$out/obj_datapath" $rtl \
  "$root/tests/unit/dl_tracker/dl_datapath_tb.sv" > "$out/build_datapath.log" 2>&1 || { tail -30 "$out/build_datapath.log"; exit 1; }

status=0
echo "run datapath vectors"
(cd "$root" && "$out/obj_datapath/Vdl_datapath_tb") | tee "$out/run.log"
grep -q "^BENCH PASS" "$out/run.log" || status=1

for run in "+test=steady +seed=1" "+test=stall +seed=2" "+test=reset +seed=3" "+test=stall +seed=4 +slot_period=9216"; do
  echo "run $run"
  "$out/obj/Vdl_tracker_tb" $run | tee "$out/run.log"
  grep -q "^BENCH PASS" "$out/run.log" || status=1
done

for seed in 5 6; do
  echo "run +test=reset +seed=$seed from random flop values"
  "$out/obj_random/Vdl_tracker_tb" +verilator+rand+reset+2 +verilator+seed+$seed +test=reset +seed=$seed | tee "$out/run.log"
  grep -q "^BENCH PASS" "$out/run.log" || status=1
done

if [ $status -eq 0 ]; then
  echo "all downlink tracker runs passed"
else
  echo "a downlink tracker run failed"
fi
exit $status
