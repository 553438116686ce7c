# Maloja-PCE clock skew trim and hold ECO by delay buffers, on the first ECO's routed database

# Hold margin of the last hold repair (ps). It covers the neighbours that the ECO's routing moves (in run 11
# two pins fell from +1.7 ps to -0.4 ps at FF), and sign-off's extraction read the same hold as the flow's in
# run 13 (+2.15 ps at FF), so every delay buffer and every net that it routes again is kept to what sign-off
# needs.
ECO_HOLD_MARGIN := 3.0

ECO_HOLD_KEY := $(call flow_key,$(ECO_KEY),flow/eco_hold.mk flow/eco_skew.tcl flow/eco_delay.tcl flow/cts_slew.tcl flow/eco.tcl flow/eco_settings.tcl flow/settings.tcl flow/route_settings.tcl constraints/func.sdc)

$(if $(wildcard $(FLOW_BUILD)/9_eco_hold.odb),,$(shell rm -f $(FLOW_STAMPS)/eco_hold.*))

.PHONY: eco_hold
eco_hold: $(FLOW_STAMPS)/eco_hold.$(ECO_HOLD_KEY)

# The recipe runs with FLOW_BUILD set to the stage's own folder, which holds a copy of the first ECO's
# database under the names that the delay-buffer script reads. The skew trim swaps clock buffers in that copy
# first, so that hold is judged on the trimmed clocks.
$(FLOW_STAMPS)/eco_hold.$(ECO_HOLD_KEY): private override STAGE_PARENT := $(FLOW_BUILD)
$(FLOW_STAMPS)/eco_hold.$(ECO_HOLD_KEY): private override FLOW_BUILD := $(FLOW_BUILD)/eco_hold
$(FLOW_STAMPS)/eco_hold.$(ECO_HOLD_KEY): | $(FLOW_STAMPS)/eco.$(ECO_KEY)
	@echo "eco_hold: key $(ECO_HOLD_KEY)"
	rm -rf $(STAGE_PARENT)/eco_hold $(STAGE_PARENT)/stamps/eco_hold.* $(STAGE_PARENT)/stamps/final.* $(STAGE_PARENT)/9_eco_hold.*
	mkdir -p $(STAGE_PARENT)/eco_hold
	cp $(STAGE_PARENT)/9_eco.odb $(FLOW_BUILD)/9_eco.odb
	cp $(STAGE_PARENT)/9_eco.spef $(FLOW_BUILD)/9_eco.spef
	FLOW_BUILD=$(FLOW_BUILD) openroad -exit -no_init -threads $(FLOW_THREADS) -log $(FLOW_BUILD)/eco_skew.log flow/eco_skew.tcl
	$(call eco_attempts,ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN),eco_delay,flow/eco_delay.tcl)
	$(call eco_step,extract,9_eco_delay.odb,9_eco_delay.spef)
	$(call eco_reports,9_eco_delay.odb,9_eco_delay.spef,9_eco_delay)
	mv $(FLOW_BUILD)/9_eco_delay.odb $(STAGE_PARENT)/9_eco_hold.odb
	mv $(FLOW_BUILD)/9_eco_delay.spef $(STAGE_PARENT)/9_eco_hold.spef
	cp $(FLOW_BUILD)/9_eco_delay_slow.rpt $(STAGE_PARENT)/9_eco_hold_slow.rpt
	cp $(FLOW_BUILD)/9_eco_delay_fast.rpt $(STAGE_PARENT)/9_eco_hold_fast.rpt
	touch $@
