# Hand-off views for chip integration

# Included ahead of the main targets, so the default goal is handed back at the end
handoff_default_goal := $(.DEFAULT_GOAL)

.PHONY: handoff

HANDOFF_DIR ?= $(RESULTS)/handoff
HANDOFF_ODB ?= $(RESULTS)/final.odb
HANDOFF_SPEF ?= $(RESULTS)/final.spef
HANDOFF_NETLIST ?= $(RESULTS)/final.v
HANDOFF_GDS ?= $(RESULTS)/final.gds
HANDOFF_SDC ?= constraints/$(DESIGN_NAME).sdc
HANDOFF_THREADS ?= 4

handoff_view = $(HANDOFF_DIR)/$(DESIGN_NAME)$(1)
handoff_env = THREADS=$(HANDOFF_THREADS) MODE=func SDC_FILE=$(HANDOFF_SDC) HANDOFF_ODB=$(HANDOFF_ODB) \
  HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_DIR=$(HANDOFF_DIR)

handoff: $(foreach suffix,.gds .v .spef .sdc _ss.lib _ff.lib .lef,$(call handoff_view,$(suffix)))
	@test -n "$(HANDOFF_SPEF)" || { echo "handoff: no SPEF given, so the models rest on placement estimates"; exit 1; }

# Copies of the flow's outputs
$(call handoff_view,.gds): $(HANDOFF_GDS)
$(call handoff_view,.v): $(HANDOFF_NETLIST)
$(call handoff_view,.spef): $(HANDOFF_SPEF)
$(call handoff_view,.sdc): $(HANDOFF_SDC)
$(foreach suffix,.gds .v .spef .sdc,$(call handoff_view,$(suffix))):
	@test -n "$<" || { echo "no source for $@"; exit 1; }
	@mkdir -p $(@D)
	cp $< $@

# Timing models at SS and FF, one session each
$(call handoff_view,_%.lib): flow/handoff_timing.tcl flow/open.tcl $(HANDOFF_SDC) $(HANDOFF_ODB) $(HANDOFF_SPEF)
	@mkdir -p $(@D)
	$(call run,$(handoff_env) HANDOFF_CORNER=$* HANDOFF_LIB=$@ $(OPENROAD) flow/handoff_timing.tcl,handoff_$*)

# The abstract, then the checks of every view against the netlist
$(call handoff_view,.lef): flow/handoff.tcl flow/open.tcl $(HANDOFF_SDC) $(HANDOFF_ODB) \
    $(foreach suffix,.v _ss.lib _ff.lib,$(call handoff_view,$(suffix)))
	$(call run,$(handoff_env) $(OPENROAD) flow/handoff.tcl,handoff)
	@cat $(RESULTS)/reports/handoff.txt

.DEFAULT_GOAL := $(handoff_default_goal)
