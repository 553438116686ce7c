#!/bin/sh
# Divider phase against the slot strobe

set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
work=${WORK:-$root/build/checks/divider}
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
netlist=${1:-}

fail() {
    echo "divider_phase_check: FAIL: $*"
    exit 1
}

# check tools and inputs
for tool in yosys iverilog vvp python3 timeout; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done
ls "$cells"/asap7sc7p5t_*.v >/dev/null 2>&1 || fail "no ASAP7 cell models in $cells"
[ -z "$netlist" ] || [ -f "$netlist" ] || fail "netlist $netlist not found"
if [ -n "$netlist" ]; then
    netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
fi
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)
cd "$root"

# convert the RTL, or take the netlist with every cell on its RVT model
if [ -z "$netlist" ]; then
    echo "divider_phase_check: converting the RTL of design.json with yosys"
    files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
        || fail "design.json has no file list"
    seq_lib=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_*.lib | head -n 1)
    cat > "$work/convert.ys" <<SCRIPT
read_liberty -lib $seq_lib
read_verilog -lib $(echo rtl/models/*.v)
read_slang $files
hierarchy -top maloja_pce
proc
flatten
bwmuxmap
opt_clean
write_verilog -noattr $work/design.v
SCRIPT
    # bwmuxmap lowers the bit-wise muxes that slang makes of masked writes, which write_verilog keeps as cells.
    timeout 1800 yosys -q -l "$work/convert.log" "$work/convert.ys" >/dev/null 2>&1 \
        || fail "yosys conversion failed, see $work/convert.log"
    slots=${SLOTS:-3}
else
    echo "divider_phase_check: reading gate netlist $netlist"
    # The kit ships RVT models only. LVT and SLVT cells have the same function, so they are renamed in a copy.
    sed -E 's/(_ASAP7_75t_)(SL|L)\b/\1R/g' "$netlist" > "$work/design.v"
    # A second slot start lies 1,105,920 core cycles out, which a gate simulation does not reach in hours.
    slots=${SLOTS:-1}
fi
releases=${RELEASES:-3}

# compile
echo "divider_phase_check: compiling with Icarus"
iverilog -g2012 -o "$work/divider.vvp" -s divider_phase_tb tests/divider/divider_phase_tb.v "$work/design.v" \
    rtl/models/*.v "$cells"/asap7sc7p5t_*.v "$cells/empty.v" > "$work/compile.log" 2>&1 \
    || { grep -v 'sorry: ifnone' "$work/compile.log" | head -n 20; fail "Icarus could not compile, see $work/compile.log"; }

# simulate
echo "divider_phase_check: simulating $releases releases and $slots slot starts"
(timeout 14400 vvp -n "$work/divider.vvp" "+slots=$slots" "+releases=$releases"; echo $? > "$work/status") 2>&1 | tee "$work/sim.log"
status=$(cat "$work/status")
[ "$status" = 0 ] || fail "simulation exited with $status"
if grep -q 'DIVIDER ERROR\|DIVIDER FAIL' "$work/sim.log"; then
    fail "divider phase or slot marker wrong"
fi
grep -q '^DIVIDER PASS' "$work/sim.log" || fail "no pass line in $work/sim.log"
echo "divider_phase_check: $(grep '^DIVIDER PASS' "$work/sim.log")"
echo "divider_phase_check: PASS"
