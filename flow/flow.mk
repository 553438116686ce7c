# Maloja-PCE physical flow, from synthesis to the routed database and GDS

FLOW_THREADS ?= 8
ROUTE_THREADS ?= 10
FLOW_BUILD ?= build/flow
FLOW_STAMPS = $(FLOW_BUILD)/stamps
FLOW_ORFS = $(FLOW_BUILD)/orfs
PLACED_ODB = $(FLOW_BUILD)/5_place.odb
GPL_ODB = $(FLOW_BUILD)/5_1_gpl.odb

# Key each stage by the content of its inputs and the key of the stage before it
flow_key = $(firstword $(shell { echo '$(1)'; cat $(2); } | sha256sum))

FLOW_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
FLOW_TOOLS := $(shell yosys -V; openroad -version)
# Synthesis maps without ABC, so the constraints do not change its netlist and are no input of its key
SYNTH_KEY := $(call flow_key,$(FLOW_TOOLS),design.json flow/config.mk flow/synth_memories.tcl $(FLOW_RTL))
FLOORPLAN_KEY := $(call flow_key,$(SYNTH_KEY),flow/floorplan.tcl flow/pins.tcl flow/settings.tcl)
PDN_KEY := $(call flow_key,$(FLOORPLAN_KEY),flow/pdn.tcl flow/settings.tcl)
SCAN_KEY := $(call flow_key,$(PDN_KEY),flow/scan.tcl flow/settings.tcl)
GPL_KEY := $(call flow_key,$(SCAN_KEY),flow/gpl.tcl flow/pins.tcl flow/settings.tcl constraints/func.sdc)
PLACE_KEY := $(call flow_key,$(GPL_KEY),flow/place.tcl flow/settings.tcl constraints/func.sdc)
CTS_GATES_KEY := $(call flow_key,$(PLACE_KEY),flow/cts_gates.tcl flow/settings.tcl flow/route_settings.tcl constraints/func.sdc)
CTS_KEY := $(call flow_key,$(CTS_GATES_KEY),flow/cts.tcl flow/cts_slew.tcl flow/settings.tcl flow/route_settings.tcl constraints/func.sdc)
FANOUT_KEY := $(call flow_key,$(CTS_KEY),flow/fanout.tcl flow/settings.tcl flow/route_settings.tcl constraints/func.sdc)
CTS_REPAIR_KEY := $(call flow_key,$(FANOUT_KEY),flow/repair.tcl flow/settings.tcl flow/route_settings.tcl constraints/func.sdc)
GRT_KEY := $(call flow_key,$(CTS_REPAIR_KEY),flow/grt.tcl flow/cts_slew.tcl flow/repair.tcl flow/settings.tcl flow/route_settings.tcl constraints/func.sdc)
ROUTE_KEY := $(call flow_key,$(GRT_KEY),flow/route.tcl flow/settings.tcl flow/route_settings.tcl)
ECO_KEY := $(call flow_key,$(ROUTE_KEY),flow/eco.tcl flow/eco_settings.tcl flow/flow.mk flow/settings.tcl flow/route_settings.tcl constraints/func.sdc)

# Forget a stage whose result is gone
$(foreach stage,synth:1_synth.v floorplan:2_floorplan.odb pdn:3_pdn.odb scan:4_scan.odb gpl:5_1_gpl.odb place:5_place.odb \
  cts_gates:6_cts_gates.odb cts:6_cts_tree.odb fanout:6_fanout.odb cts_repair:6_cts.odb grt:7_grt.odb route:8_route.odb eco:9_eco.odb,\
  $(if $(wildcard $(FLOW_BUILD)/$(lastword $(subst :, ,$(stage)))),,\
    $(shell rm -f $(FLOW_STAMPS)/$(firstword $(subst :, ,$(stage))).*)))

.PHONY: synth floorplan pdn scan gpl place cts_gates cts fanout cts_repair grt route eco check-floorplan

synth: $(FLOW_STAMPS)/synth.$(SYNTH_KEY)
floorplan: $(FLOW_STAMPS)/floorplan.$(FLOORPLAN_KEY)
pdn: $(FLOW_STAMPS)/pdn.$(PDN_KEY)
scan: $(FLOW_STAMPS)/scan.$(SCAN_KEY)
gpl: $(FLOW_STAMPS)/gpl.$(GPL_KEY)
place: $(FLOW_STAMPS)/place.$(PLACE_KEY)
cts_gates: $(FLOW_STAMPS)/cts_gates.$(CTS_GATES_KEY)
cts: $(FLOW_STAMPS)/cts.$(CTS_KEY)
fanout: $(FLOW_STAMPS)/fanout.$(FANOUT_KEY)
cts_repair: $(FLOW_STAMPS)/cts_repair.$(CTS_REPAIR_KEY)
grt: $(FLOW_STAMPS)/grt.$(GRT_KEY)
route: $(FLOW_STAMPS)/route.$(ROUTE_KEY)
eco: $(FLOW_STAMPS)/eco.$(ECO_KEY)

# Synthesis in ORFS, from a clean work area
$(FLOW_STAMPS)/synth.$(SYNTH_KEY):
	@echo "synth: key $(SYNTH_KEY)"
	rm -rf $(FLOW_ORFS) $(FLOW_STAMPS)/synth.*
	mkdir -p $(FLOW_STAMPS)
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk PROJECT_DIR=$(CURDIR) \
	    WORK_HOME=$(abspath $(FLOW_ORFS)) NUM_CORES=$(FLOW_THREADS) \
	    $(abspath $(FLOW_ORFS))/results/asap7/maloja_pce/base/1_2_yosys.v
	cp $(FLOW_ORFS)/results/asap7/maloja_pce/base/1_2_yosys.v $(FLOW_BUILD)/1_synth.v
	cp $(FLOW_ORFS)/reports/asap7/maloja_pce/base/synth_stat.txt $(FLOW_BUILD)/1_synth_stat.txt
	touch $@

# OpenROAD stages, each reading the database of the one before
define flow_stage
	@echo "$(1): key $(2)"
	rm -f $(FLOW_STAMPS)/$(1).*
	FLOW_BUILD=$(FLOW_BUILD) openroad -exit -no_init -threads $(FLOW_THREADS) -log $(FLOW_BUILD)/$(1).log flow/$(1).tcl
	touch $(FLOW_STAMPS)/$(1).$(2)
endef

$(FLOW_STAMPS)/floorplan.$(FLOORPLAN_KEY): | $(FLOW_STAMPS)/synth.$(SYNTH_KEY)
	$(call flow_stage,floorplan,$(FLOORPLAN_KEY))

$(FLOW_STAMPS)/pdn.$(PDN_KEY): | $(FLOW_STAMPS)/floorplan.$(FLOORPLAN_KEY)
	$(call flow_stage,pdn,$(PDN_KEY))

$(FLOW_STAMPS)/scan.$(SCAN_KEY): | $(FLOW_STAMPS)/pdn.$(PDN_KEY)
	$(call flow_stage,scan,$(SCAN_KEY))

$(FLOW_STAMPS)/gpl.$(GPL_KEY): | $(FLOW_STAMPS)/scan.$(SCAN_KEY)
	$(call flow_stage,gpl,$(GPL_KEY))

$(FLOW_STAMPS)/place.$(PLACE_KEY): | $(FLOW_STAMPS)/gpl.$(GPL_KEY)
	$(call flow_stage,place,$(PLACE_KEY))

$(FLOW_STAMPS)/cts_gates.$(CTS_GATES_KEY): | $(FLOW_STAMPS)/place.$(PLACE_KEY)
	$(call flow_stage,cts_gates,$(CTS_GATES_KEY))

$(FLOW_STAMPS)/cts.$(CTS_KEY): | $(FLOW_STAMPS)/cts_gates.$(CTS_GATES_KEY)
	$(call flow_stage,cts,$(CTS_KEY))

# The scan_en tree, built from the wire once the clock trees stand and held from repair
$(FLOW_STAMPS)/fanout.$(FANOUT_KEY): | $(FLOW_STAMPS)/cts.$(CTS_KEY)
	$(call flow_stage,fanout,$(FANOUT_KEY))

# Setup at SS, hold at FF, then setup again keeping the hold buffers; one corner in each session
define repair_pass
	FLOW_BUILD=$(FLOW_BUILD) REPAIR_IN=$(1) REPAIR_OUT=$(2) REPAIR_CORNER=$(3) REPAIR_KIND=$(4) REPAIR_WIRES=$(5) \
	    openroad -exit -no_init -threads $(FLOW_THREADS) -log $(FLOW_BUILD)/repair_$(basename $(2)).log flow/repair.tcl
endef

$(FLOW_STAMPS)/cts_repair.$(CTS_REPAIR_KEY): | $(FLOW_STAMPS)/fanout.$(FANOUT_KEY)
	@echo "cts_repair: key $(CTS_REPAIR_KEY)"
	rm -f $(FLOW_STAMPS)/cts_repair.* $(FLOW_BUILD)/6_cts.odb
	$(call repair_pass,6_fanout.odb,6_cts_setup.odb,slow,setup,placement)
	$(call repair_pass,6_cts_setup.odb,6_cts_hold.odb,fast,hold,placement)
	$(call repair_pass,6_cts_hold.odb,6_cts.odb,slow,setup_keep,placement)
	touch $@

# Global route with slew and setup repair at SS, then hold at FF and setup again on the global routes
$(FLOW_STAMPS)/grt.$(GRT_KEY): | $(FLOW_STAMPS)/cts_repair.$(CTS_REPAIR_KEY)
	@echo "grt: key $(GRT_KEY)"
	rm -f $(FLOW_STAMPS)/grt.* $(FLOW_BUILD)/7_grt.odb
	FLOW_BUILD=$(FLOW_BUILD) openroad -exit -no_init -threads $(FLOW_THREADS) -log $(FLOW_BUILD)/grt.log flow/grt.tcl
	$(call repair_pass,7_grt_setup.odb,7_grt_hold.odb,fast,hold,global_routing)
	$(call repair_pass,7_grt_hold.odb,7_grt.odb,slow,setup_keep,global_routing)
	touch $@

# Detailed routing holds about 40 GB at 14 threads (run 9) on a 47 GB machine: its thread count is pinned,
# GNU time records its peak memory, and nothing else may run beside it
$(FLOW_STAMPS)/route.$(ROUTE_KEY): | $(FLOW_STAMPS)/grt.$(GRT_KEY)
	@echo "route: key $(ROUTE_KEY)"
	rm -f $(FLOW_STAMPS)/route.*
	FLOW_BUILD=$(FLOW_BUILD) /usr/bin/time -v -o $(FLOW_BUILD)/route.time \
	    openroad -exit -no_init -threads $(ROUTE_THREADS) -log $(FLOW_BUILD)/route.log flow/route.tcl
	grep -E 'Maximum resident|Elapsed' $(FLOW_BUILD)/route.time
	touch $(FLOW_STAMPS)/route.$(ROUTE_KEY)

# Detailed routing of a routed database read back can stop with DRT-1231 on a pin that no change touched: in
# run 10 it stopped on u_orbit.u_engine.trim_t[0][30]/SE with nothing changed at all, and passed it with
# that pin's net unrouted. An attempt that stops so adds each such pin to eco_access_pins.txt, whose nets the
# next attempt routes again too; each attempt's log is kept. After three the step keeps its input database.
define eco_attempts
	for attempt in 1 2 3; do \
	    FLOW_BUILD=$(FLOW_BUILD) $(1) /usr/bin/time -v -o $(FLOW_BUILD)/$(2).time \
	        openroad -exit -no_init -threads $(ROUTE_THREADS) -log $(FLOW_BUILD)/$(2).log $(3) || exit 1; \
	    grep -E 'Maximum resident|Elapsed' $(FLOW_BUILD)/$(2).time; \
	    cp $(FLOW_BUILD)/$(2).log $(FLOW_BUILD)/$(2).attempt$$attempt.log; \
	    sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' $(FLOW_BUILD)/$(2).log \
	        > $(FLOW_BUILD)/$(2).pins; \
	    [ -s $(FLOW_BUILD)/$(2).pins ] || break; \
	    cat $(FLOW_BUILD)/$(2).pins >> $(FLOW_BUILD)/eco_access_pins.txt; \
	    echo "$(2): attempt $$attempt stopped on a pin without access point"; \
	done
endef

# ECO: extract; setup at SS; extract and report both corners. Slow wires and hold follow in the next stage,
# by buffers on the loads that need them: repair's hold step put in 2 buffers in run 10.
define eco_step
	$(call eco_attempts,ECO_STEP=$(1) ECO_IN=$(2) ECO_SPEF=$(3) ECO_CORNER=$(4) ECO_OUT=$(5) ECO_REPORT=$(6),eco_$(1)_$(basename $(2))_$(4),flow/eco.tcl)
endef

# Both corners' reports of one database side by side, each in a session of its own: neither routes, and the two
# hold far less memory than the router. The line fails if either fails.
define eco_reports
	( $(call eco_step,report,$(1),$(2),slow,,$(3)_slow.rpt) ) & slow=$$!; \
	( $(call eco_step,report,$(1),$(2),fast,,$(3)_fast.rpt) ) & fast=$$!; \
	status=0; wait $$slow || status=1; wait $$fast || status=1; [ $$status -eq 0 ]
endef

$(FLOW_STAMPS)/eco.$(ECO_KEY): | $(FLOW_STAMPS)/route.$(ROUTE_KEY)
	@echo "eco: key $(ECO_KEY)"
	rm -f $(FLOW_STAMPS)/eco.* $(FLOW_BUILD)/9_eco.odb $(FLOW_BUILD)/eco_access_pins.txt
	$(call eco_step,extract,8_route.odb,8_route.spef)
	$(call eco_step,repair,8_route.odb,8_route.spef,slow,9_eco.odb)
	# An unchanged database keeps the routed database's extraction
	if cmp -s $(FLOW_BUILD)/8_route.odb $(FLOW_BUILD)/9_eco.odb; then \
	    echo "eco: nothing repaired at SS, so the routed database's extraction stands"; \
	    cp $(FLOW_BUILD)/8_route.spef $(FLOW_BUILD)/9_eco.spef; \
	else \
	    $(call eco_step,extract,9_eco.odb,9_eco.spef); \
	fi
	$(call eco_reports,9_eco.odb,9_eco.spef,9_eco)
	touch $@

# Hold the globally placed design to the floorplan and scan targets
check-floorplan: gpl
	python3 scripts/ci_floorplan_check.py $(GPL_ODB)
