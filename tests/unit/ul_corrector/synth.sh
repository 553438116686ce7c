#!/bin/sh
# Map the uplink corrector to the ASAP7 RVT SS cells with Yosys and count its cells.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/unit_ul/synth}
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$out"
cd "$out"

echo "unpacking the RVT SS Liberty files in $out"
zcat "$lib_dir/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz" > simple.lib
zcat "$lib_dir/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz" > ao.lib
zcat "$lib_dir/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz" > oa.lib
zcat "$lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz" > invbuf.lib
cp "$lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" seq.lib

cat > ul_corrector.ys <<YOSYS
read_liberty -lib seq.lib
read_liberty -lib simple.lib
read_liberty -lib ao.lib
read_liberty -lib oa.lib
read_liberty -lib invbuf.lib
read_slang $root/rtl/maloja_pkg.sv $root/rtl/clock_gate.sv $root/rtl/ul_ingress.sv \
  $root/rtl/ul_word_latch.sv $root/rtl/ul_phase_step.sv $root/rtl/ul_farrow_history.sv \
  $root/rtl/ul_farrow_filter.sv $root/rtl/phase_accumulator.sv $root/rtl/sine_table.sv \
  $root/rtl/complex_rotator.sv $root/rtl/ul_packer.sv $root/rtl/ul_corrector.sv --top ul_corrector
synth -flatten -top ul_corrector -booth -extra-map $FLOW_HOME/platforms/common/lcu_kogge_stone.v
dfflegalize -cell \$_DFF_P_ x
dfflibmap -liberty seq.lib
abc -D 904 -liberty simple.lib -liberty ao.lib -liberty oa.lib -liberty invbuf.lib -liberty seq.lib -dont_use *x1p*_ASAP7*
opt_clean
check -assert
stat -liberty simple.lib -liberty ao.lib -liberty oa.lib -liberty invbuf.lib -liberty seq.lib
write_verilog -noattr ul_corrector_netlist.v
YOSYS

# Keep the Liberty cache of ABC in this folder, away from other runs.
echo "running yosys, log in $out/yosys.log"
mkdir -p tmp
TMPDIR=$out/tmp yosys -q -l yosys.log ul_corrector.ys > /dev/null

cells=$(awk '/Printing statistics/ { n++ } n == 2' yosys.log | awk '$NF == "cells" { print $1; exit }')
flops=$(awk '/Printing statistics/ { n++ } n == 2' yosys.log | awk '/DFF/ { sum += $1 } END { print sum + 0 }')
area=$(awk '/Chip area for module/ { value = $NF } END { print value }' yosys.log)
if [ -z "$cells" ] || [ -z "$area" ]; then
  echo "no cell count in yosys.log"
  exit 1
fi
echo "ul_corrector: $cells cells, $flops flip-flops, $area um2"
