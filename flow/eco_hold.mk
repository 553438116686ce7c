# Maloja-PCE second hold ECO, after the second setup ECO
#
# In run 11 the hold ECO left seven register and macro pins up to 3.6 ps under the margin at FF: three address
# pins of u_orbit.u_eph_ram1 fell under it only once its first round had buffered those of u_eph_ram0, and four
# scan inputs needed more than three delay buffers. This stage runs the hold ECO's script again on the setup
# ECO's result, in a folder of its own holding a copy of that database under the input names, and its result feeds fill
# and the final database.

# The whole hold margin of the flow (ps), where the first hold ECO takes a third of it
ECO_HOLD_MARGIN := 5.0

ECO_HOLD_KEY := $(call flow_key,$(ECO_SETUP_KEY),flow/eco_hold.mk flow/eco_delay.tcl flow/eco.tcl flow/eco_settings.tcl flow/settings.tcl flow/route_settings.tcl constraints/func.sdc)

$(if $(wildcard $(FLOW_BUILD)/9_eco_hold.odb),,$(shell rm -f $(FLOW_STAMPS)/eco_hold.*))

.PHONY: eco_hold
eco_hold: $(FLOW_STAMPS)/eco_hold.$(ECO_HOLD_KEY)

# The recipe runs with FLOW_BUILD set to the stage's own folder, even where FLOW_BUILD is given to make
$(FLOW_STAMPS)/eco_hold.$(ECO_HOLD_KEY): override STAGE_PARENT := $(FLOW_BUILD)
$(FLOW_STAMPS)/eco_hold.$(ECO_HOLD_KEY): override FLOW_BUILD := $(FLOW_BUILD)/eco_hold
$(FLOW_STAMPS)/eco_hold.$(ECO_HOLD_KEY): | $(FLOW_STAMPS)/eco_setup.$(ECO_SETUP_KEY)
	@echo "eco_hold: key $(ECO_HOLD_KEY)"
	rm -rf $(STAGE_PARENT)/eco_hold $(STAGE_PARENT)/stamps/eco_hold.* $(STAGE_PARENT)/stamps/final.* $(STAGE_PARENT)/9_eco_hold.*
	mkdir -p $(STAGE_PARENT)/eco_hold
	cp $(STAGE_PARENT)/9_eco_setup.odb $(FLOW_BUILD)/9_eco.odb
	cp $(STAGE_PARENT)/9_eco_setup.spef $(FLOW_BUILD)/9_eco.spef
	$(call eco_attempts,ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN),eco_delay,flow/eco_delay.tcl)
	$(call eco_step,extract,9_eco_delay.odb,9_eco_delay.spef)
	$(call eco_step,report,9_eco_delay.odb,9_eco_delay.spef,slow,,9_eco_delay_slow.rpt)
	$(call eco_step,report,9_eco_delay.odb,9_eco_delay.spef,fast,,9_eco_delay_fast.rpt)
	mv $(FLOW_BUILD)/9_eco_delay.odb $(STAGE_PARENT)/9_eco_hold.odb
	mv $(FLOW_BUILD)/9_eco_delay.spef $(STAGE_PARENT)/9_eco_hold.spef
	cp $(FLOW_BUILD)/9_eco_delay_slow.rpt $(STAGE_PARENT)/9_eco_hold_slow.rpt
	cp $(FLOW_BUILD)/9_eco_delay_fast.rpt $(STAGE_PARENT)/9_eco_hold_fast.rpt
	touch $@

# The final database is built from this stage's result
$(FLOW_STAMPS)/final.$(FINAL_KEY): | $(FLOW_STAMPS)/eco_hold.$(ECO_HOLD_KEY)
