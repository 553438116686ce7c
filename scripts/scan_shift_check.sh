#!/bin/sh
# Scan shift through every chain

set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
work=${WORK:-$root/build/checks/scan}
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
netlist=${1:-}

fail() {
    echo "scan_shift_check: FAIL: $*"
    exit 1
}

# check tools and inputs
for tool in iverilog vvp timeout; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done
ls "$cells"/asap7sc7p5t_*.v >/dev/null 2>&1 || fail "no ASAP7 cell models in $cells"
[ -n "$netlist" ] || fail "give the stitched gate netlist as the argument"
[ -f "$netlist" ] || fail "netlist $netlist not found"
grep -q 'SDFH' "$netlist" || fail "$netlist has no scan flop"
netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)
cd "$root"

# rename LVT and SLVT cells onto the RVT models, which have the same function
echo "scan_shift_check: reading $netlist"
sed -E 's/(_ASAP7_75t_)(SL|L)\b/\1R/g' "$netlist" > "$work/design.v"

# compile
echo "scan_shift_check: compiling with Icarus"
iverilog -g2012 -o "$work/scan.vvp" -s scan_shift_tb tests/scan/scan_shift_tb.v "$work/design.v" rtl/models/*.v \
    "$cells"/asap7sc7p5t_*.v "$cells/empty.v" > "$work/compile.log" 2>&1 \
    || { grep -v 'sorry: ifnone' "$work/compile.log" | head -n 20; fail "Icarus could not compile, see $work/compile.log"; }

# shift
echo "scan_shift_check: shifting"
(timeout 7200 vvp -n "$work/scan.vvp" "+max_length=${MAX_LENGTH:-20000}"; echo $? > "$work/status") 2>&1 | tee "$work/sim.log"
status=$(cat "$work/status")
[ "$status" = 0 ] || fail "simulation exited with $status"
if grep -q 'SCAN ERROR\|SCAN FAIL' "$work/sim.log"; then
    fail "scan chains do not shift"
fi
grep -q '^SCAN PASS' "$work/sim.log" || fail "no pass line in $work/sim.log"
echo "scan_shift_check: PASS"
