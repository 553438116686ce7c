#!/bin/sh
# Maloja-PCE GDS: stream the final DEF with the cells' layouts in KLayout
set -eu
build=$1
platform=$FLOW_HOME/platforms/asap7
python=${PYTHON_EXE:-python3}

# The technology file finds its LEFs relative to the DEF's folder
$python $FLOW_HOME/util/generate_klayout_tech.py \
    --template $platform/KLayout/asap7.lyt \
    --output $build/klayout.lyt \
    --lef-files $platform/lef/asap7_tech_1x_201209.lef \
        $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
        $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
        $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
        $platform/lef/fakeregfile_128x64.lef \
        $platform/lef/fakeram_256x64.lef \
    --reference-dir $build

# The SRAMs are abstracts without a layout, and stay empty cells in the GDS
GDS_ALLOW_EMPTY='fake.*' klayout -zz \
    -rd design_name=maloja_pce \
    -rd in_def=$build/final.def \
    -rd in_files="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds" \
    -rd seal_file="" \
    -rd out_file=$build/final.gds \
    -rd tech_file=$build/klayout.lyt \
    -rd layer_map="" \
    -r $FLOW_HOME/util/def2stream.py
test -s $build/final.gds
