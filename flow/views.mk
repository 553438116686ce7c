# Maloja-PCE hand-off views

VIEWS_ODB ?= build/flow/final.odb
VIEWS_GDS ?= build/flow/final.gds
VIEWS_DIR ?= build/views
VIEWS_THREADS ?= 4
VIEWS_CORNERS = SS TT FF
VIEWS_MODES = func shift

VIEWS_FILES = $(VIEWS_DIR)/maloja_pce.gds $(VIEWS_DIR)/maloja_pce.lef $(VIEWS_DIR)/maloja_pce.v $(VIEWS_DIR)/maloja_pce_lvs.v \
    $(VIEWS_DIR)/maloja_pce.spef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/maloja_pce_$(corner).lib) \
    $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/maloja_pce_$(mode).sdc)

# One OpenROAD session: script, log and settings
define views_session
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) $(3) \
	    openroad -exit -no_init -threads $(VIEWS_THREADS) -log $(VIEWS_DIR)/work/$(2).log flow/$(1).tcl
endef

.PHONY: views

views: $(VIEWS_FILES)
	@echo "views: $(words $(VIEWS_FILES)) views of $(VIEWS_ODB) in $(VIEWS_DIR)"

# The flow's own database is built first; any other is taken as it stands
ifeq ($(VIEWS_ODB),$(FLOW_BUILD)/final.odb)
$(VIEWS_ODB) $(VIEWS_GDS): | final
endif

$(VIEWS_DIR)/work:
	mkdir -p $@

# Layout
$(VIEWS_DIR)/maloja_pce.gds: $(VIEWS_GDS) | $(VIEWS_DIR)/work
	@echo "views: GDS from $(VIEWS_GDS)"
	test -s $(VIEWS_GDS)
	cp $(VIEWS_GDS) $@
	cmp $(VIEWS_GDS) $@

$(VIEWS_DIR)/maloja_pce.lef: $(VIEWS_ODB) flow/views_lef.tcl flow/settings.tcl | $(VIEWS_DIR)/work
	@echo "views: abstract LEF"
	$(call views_session,views_lef,lef)

# Netlists for timing and simulation, and for LVS
$(VIEWS_DIR)/maloja_pce.v $(VIEWS_DIR)/maloja_pce_lvs.v &: $(VIEWS_ODB) flow/views_netlist.tcl | $(VIEWS_DIR)/work
	@echo "views: netlists"
	$(call views_session,views_netlist,netlist)

# Parasitics
$(VIEWS_DIR)/maloja_pce.spef: $(VIEWS_ODB) flow/views_spef.tcl | $(VIEWS_DIR)/work
	@echo "views: parasitics"
	$(call views_session,views_spef,spef)

# Timing models, one corner a session, each read back alone
$(VIEWS_DIR)/maloja_pce_%.lib: $(VIEWS_ODB) $(VIEWS_DIR)/maloja_pce.spef constraints/func.sdc flow/views_liberty.tcl \
    flow/views_liberty_check.tcl flow/settings.tcl | $(VIEWS_DIR)/work
	@echo "views: timing model at $*"
	$(call views_session,views_liberty,liberty_$*,VIEWS_CORNER=$*)
	$(call views_session,views_liberty_check,liberty_check_$*,VIEWS_CORNER=$*)

# Constraints of each mode, written and then read back alone
$(VIEWS_DIR)/maloja_pce_%.sdc: $(VIEWS_ODB) $(VIEWS_DIR)/maloja_pce.spef constraints/%.sdc flow/views_sdc.tcl flow/views_sdc_check.tcl | $(VIEWS_DIR)/work
	@echo "views: constraints of $*"
	$(call views_session,views_sdc,sdc_$*,VIEWS_MODE=$*)
	$(call views_session,views_sdc_check,sdc_check_$*,VIEWS_MODE=$*)
