# Maloja-PCE ECO stage: route the signal nets that have no wires (flow/eco_open.tcl), then fill and GDS

ECO_OPEN_KEY := $(call flow_key,$(ECO_HOLD_KEY),flow/eco_open.mk flow/eco_open.tcl flow/eco.tcl flow/eco_settings.tcl flow/settings.tcl flow/route_settings.tcl)
FINAL_KEY := $(call flow_key,$(ECO_OPEN_KEY),flow/final.tcl flow/settings.tcl flow/route_settings.tcl flow/gds.sh)

$(if $(wildcard $(FLOW_BUILD)/9_eco_open.odb),,$(shell rm -f $(FLOW_STAMPS)/eco_open.*))
$(if $(wildcard $(FLOW_BUILD)/final.gds),,$(shell rm -f $(FLOW_STAMPS)/final.*))

.PHONY: eco_open final
eco_open: $(FLOW_STAMPS)/eco_open.$(ECO_OPEN_KEY)
final: $(FLOW_STAMPS)/final.$(FINAL_KEY)

$(FLOW_STAMPS)/eco_open.$(ECO_OPEN_KEY): | $(FLOW_STAMPS)/eco_hold.$(ECO_HOLD_KEY)
	@echo "eco_open: key $(ECO_OPEN_KEY)"
	rm -f $(FLOW_STAMPS)/eco_open.* $(FLOW_STAMPS)/final.* $(FLOW_BUILD)/9_eco_open.odb
	$(call eco_attempts,ECO_IN=9_eco_hold.odb ECO_OUT=9_eco_open.odb,eco_open,flow/eco_open.tcl)
	# An unchanged database keeps the hold stage's extraction and reports
	if cmp -s $(FLOW_BUILD)/9_eco_hold.odb $(FLOW_BUILD)/9_eco_open.odb; then \
	    echo "eco_open: no net without wires, so the hold stage's extraction and reports stand"; \
	    cp $(FLOW_BUILD)/9_eco_hold.spef $(FLOW_BUILD)/9_eco_open.spef; \
	    cp $(FLOW_BUILD)/9_eco_hold_slow.rpt $(FLOW_BUILD)/9_eco_open_slow.rpt; \
	    cp $(FLOW_BUILD)/9_eco_hold_fast.rpt $(FLOW_BUILD)/9_eco_open_fast.rpt; \
	else \
	    $(call eco_step,extract,9_eco_open.odb,9_eco_open.spef); \
	    $(call eco_reports,9_eco_open.odb,9_eco_open.spef,9_eco_open); \
	fi
	touch $@

# Fill and the final database in OpenROAD, then the GDS in KLayout
$(FLOW_STAMPS)/final.$(FINAL_KEY): | $(FLOW_STAMPS)/eco_open.$(ECO_OPEN_KEY)
	rm -f $(FLOW_BUILD)/final.gds
	$(call flow_stage,final,$(FINAL_KEY))
	rm -f $(FLOW_STAMPS)/final.*
	sh flow/gds.sh $(FLOW_BUILD)
	touch $(FLOW_STAMPS)/final.$(FINAL_KEY)
