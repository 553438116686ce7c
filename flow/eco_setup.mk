# Maloja-PCE second setup ECO, after the hold ECO
#
# In run 11 the first ECO stage buffered the four high-fanout scan_en nets for slew, and the new buffers'
# wires, which its repair could not see before they were routed, left setup at -9.8 ps at SS on scan_en paths
# into scan enables. This stage repairs setup at SS again on the extraction of the hold ECO's database, with
# every wire routed, by resizing cells only (flow/eco_size.tcl), and routes its changes.

ECO_SETUP_KEY := $(call flow_key,$(ECO_DELAY_KEY),flow/eco_setup.mk flow/eco_size.tcl flow/eco.tcl flow/eco_settings.tcl flow/settings.tcl flow/route_settings.tcl constraints/func.sdc)

$(if $(wildcard $(FLOW_BUILD)/9_eco_setup.odb),,$(shell rm -f $(FLOW_STAMPS)/eco_setup.*))

.PHONY: eco_setup
eco_setup: $(FLOW_STAMPS)/eco_setup.$(ECO_SETUP_KEY)

$(FLOW_STAMPS)/eco_setup.$(ECO_SETUP_KEY): | $(FLOW_STAMPS)/eco_delay.$(ECO_DELAY_KEY)
	@echo "eco_setup: key $(ECO_SETUP_KEY)"
	rm -f $(FLOW_STAMPS)/eco_setup.* $(FLOW_STAMPS)/final.* $(FLOW_BUILD)/9_eco_setup.odb
	$(call eco_attempts,ECO_STEP=repair ECO_IN=9_eco_delay.odb ECO_SPEF=9_eco_delay.spef ECO_CORNER=slow ECO_OUT=9_eco_setup.odb,eco_size,flow/eco_size.tcl)
	$(call eco_step,extract,9_eco_setup.odb,9_eco_setup.spef)
	$(call eco_step,report,9_eco_setup.odb,9_eco_setup.spef,slow,,9_eco_setup_slow.rpt)
	$(call eco_step,report,9_eco_setup.odb,9_eco_setup.spef,fast,,9_eco_setup_fast.rpt)
	touch $@

# The final database is built from this stage's result
$(FLOW_STAMPS)/final.$(FINAL_KEY): | $(FLOW_STAMPS)/eco_setup.$(ECO_SETUP_KEY)
