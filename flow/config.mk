# Maloja-PCE synthesis

export DESIGN_NAME     = maloja_pce
export DESIGN_NICKNAME = maloja_pce
export PLATFORM        = asap7

# Sources
export PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))..)
export DESIGN_JSON ?= $(PROJECT_DIR)/design.json
design_list = import json, os, sys; print(" ".join(os.path.join(os.path.dirname(sys.argv[1]), name) for name in json.load(open(sys.argv[1])).get(sys.argv[2]) or []))
export VERILOG_FILES := $(shell python3 -c '$(design_list)' $(DESIGN_JSON) files)
export VERILOG_INCLUDE_DIRS := $(shell python3 -c '$(design_list)' $(DESIGN_JSON) inc)
export SYNTH_HDL_FRONTEND   = slang
export SDC_FILE             = $(PROJECT_DIR)/constraints/func.sdc

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Mapping at the slow corner
# Synthesis maps to LVT and RVT only, which keeps SLVT for the later repair steps. RVT must stay
# loaded, because the clock gate wrapper instantiates ICGx2_ASAP7_75t_R.
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT
export SYNTH_ARGS   = -noabc -nofsm
# Arrays that are no SRAM become named flops at once (see the hook). State machines keep the RTL's
# encoding (-nofsm), so that every state register keeps its name and pairs with the RTL.
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/synth_memories.tcl
export ADDER_MAP_FILE =

# Map multi-operand sums (Yosys $macc) through Booth and a Han-Carlson final adder. Without this they
# become ripple chains of full adders, about 32 MAJ gates deep on the phase accumulator (run 4).
export SYNTH_WRAPPED_OPERATORS = 1

# DFFHQx4 has no scan twin, so flops map to DFFHQN and are swapped for SDFH
# after the floorplan. The platform assigns this list itself, hence override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
