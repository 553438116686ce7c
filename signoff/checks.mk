# Project checks beside the sign-off command

CHECKS_DIR       ?= build/checks
CHECKS_THREADS   ?= 4
PYTHON           ?= python3
ROUTED_ODB       ?= build/flow/final.odb
SPEF_SS          ?= build/flow/9_eco_open.spef
SPEF_FF          ?= build/flow/9_eco_open.spef
FUNC_SDC         ?= constraints/func.sdc
MODE_SDCS        ?= constraints/func.sdc constraints/shift.sdc
VT_DESIGN        ?= $(ROUTED_ODB)
XPROP_NETLIST    ?= build/flow/final.v
DIVIDER_NETLIST  ?= build/flow/final.v
STITCHED_NETLIST ?= build/flow/final.v
DL_LATENCY_LIMIT ?= 16

.PHONY: checks check-clock-tree check-clock-slew check-vt-share check-xprop check-divider-phase check-scan-shift \
        check-dl-latency

checks: check-clock-tree check-clock-slew check-vt-share check-xprop check-divider-phase check-scan-shift \
        check-dl-latency

# Insertion delay and skew of the routed tree, SS and FF
check-clock-tree:
	mkdir -p $(CHECKS_DIR)
	CLOCK_DB=$(ROUTED_ODB) CLOCK_SDC=$(FUNC_SDC) CLOCK_REPORT=$(CHECKS_DIR)/clock_tree.rpt \
	CLOCK_SPEF_SS=$(SPEF_SS) CLOCK_SPEF_FF=$(SPEF_FF) CLOCK_THREADS=$(CHECKS_THREADS) \
	openroad -no_init -no_splash -threads $(CHECKS_THREADS) -exit scripts/clock_tree_report.tcl

# Clock tree slew in every mode, SS and FF
check-clock-slew:
	mkdir -p $(CHECKS_DIR)
	SLEW_DB=$(ROUTED_ODB) SLEW_SDCS="$(MODE_SDCS)" SLEW_REPORT=$(CHECKS_DIR)/clock_slew.rpt \
	SLEW_SPEF_SS=$(SPEF_SS) SLEW_SPEF_FF=$(SPEF_FF) SLEW_THREADS=$(CHECKS_THREADS) \
	openroad -no_init -no_splash -threads $(CHECKS_THREADS) -exit scripts/clock_slew_report.tcl

# SLVT share and utilization
check-vt-share:
	mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/vt_share.py $(VT_DESIGN) --report $(CHECKS_DIR)/vt_share.rpt

# Control outputs after reset, on the RTL and on XPROP_NETLIST if given
check-xprop:
	WORK=$(CHECKS_DIR)/xprop-rtl sh scripts/xprop_check.sh
	if [ -n "$(XPROP_NETLIST)" ]; then WORK=$(CHECKS_DIR)/xprop-gates sh scripts/xprop_check.sh $(XPROP_NETLIST); fi

# Divider phase, on the RTL and on DIVIDER_NETLIST if given
check-divider-phase:
	WORK=$(CHECKS_DIR)/divider-rtl sh scripts/divider_phase_check.sh
	if [ -n "$(DIVIDER_NETLIST)" ]; then WORK=$(CHECKS_DIR)/divider-gates sh scripts/divider_phase_check.sh $(DIVIDER_NETLIST); fi

# Scan shift through every chain of the stitched netlist
check-scan-shift:
	WORK=$(CHECKS_DIR)/scan sh scripts/scan_shift_check.sh $(STITCHED_NETLIST)

# Downlink latency from FIFO read to bb_dl on the RTL, in clk_core cycles
check-dl-latency:
	WORK=$(CHECKS_DIR)/dl-latency THREADS=$(CHECKS_THREADS) LIMIT=$(DL_LATENCY_LIMIT) sh scripts/dl_latency_check.sh
