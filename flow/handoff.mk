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
HANDOFF_SOURCES ?= signoff/$(DESIGN_NAME).toml
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift

# Typical cell views, for the TT model only
HANDOFF_TYPICAL_LIBS := $(call cell_libs,$(VT_TAGS),TT)

handoff_view = $(HANDOFF_DIR)/$(DESIGN_NAME)$(1)
handoff_views := .gds .spef .v _physical.v $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc) \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib)
handoff_env = THREADS=$(HANDOFF_THREADS) SDC_FILE=$(HANDOFF_SDC) HANDOFF_ODB=$(HANDOFF_ODB) \
  HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_DIR=$(HANDOFF_DIR) TYPICAL_LIBS="$(HANDOFF_TYPICAL_LIBS)"

handoff: $(foreach suffix,$(handoff_views) .lef,$(call handoff_view,$(suffix)))

# Layout and extraction as the flow wrote them
$(call handoff_view,.gds): $(HANDOFF_GDS)
$(call handoff_view,.spef): $(HANDOFF_SPEF)
$(foreach suffix,.gds .spef,$(call handoff_view,$(suffix))):
	@test -n "$<" || { echo "no source for $@"; exit 1; }
	@mkdir -p $(@D)
	cp $< $@

# Netlists with and without the tap, fill and decap cells
$(call handoff_view,.v) $(call handoff_view,_physical.v) &: flow/handoff_netlist.tcl $(HANDOFF_ODB)
	@mkdir -p $(@D)
	$(call run,$(handoff_env) $(OPENROAD) flow/handoff_netlist.tcl,handoff_netlist)

# Constraints of each mode, as OpenSTA holds them after reading the SDC
$(call handoff_view,_%.sdc): flow/handoff_sdc.tcl flow/open.tcl /opt/signoff/sdc.tcl $(HANDOFF_SDC) \
    $(HANDOFF_ODB) $(HANDOFF_SPEF)
	@mkdir -p $(@D)
	$(call run,$(handoff_env) MODE=$* HANDOFF_SDC_OUT=$@ $(OPENROAD) flow/handoff_sdc.tcl,handoff_sdc_$*)

# Timing models, one corner a session, in the functional mode
$(call handoff_view,_%.lib): flow/handoff_timing.tcl flow/open.tcl $(HANDOFF_SDC) $(HANDOFF_ODB) $(HANDOFF_SPEF)
	@mkdir -p $(@D)
	$(call run,$(handoff_env) MODE=func HANDOFF_CORNER=$* HANDOFF_LIB=$@ $(OPENROAD) flow/handoff_timing.tcl,handoff_$*)

# The abstract, then the checks of every view
$(call handoff_view,.lef): flow/handoff.tcl flow/handoff_sdc_read.tcl flow/open.tcl scripts/handoff_feed_points.py \
    scripts/check_gds_layers.py $(HANDOFF_SDC) $(HANDOFF_SOURCES) $(HANDOFF_ODB) $(HANDOFF_NETLIST) \
    $(foreach suffix,$(handoff_views),$(call handoff_view,$(suffix)))
	$(call run,$(handoff_env) MODE=func PYTHON=$(PYTHON) HANDOFF_NETLIST=$(HANDOFF_NETLIST) \
	  HANDOFF_GDS=$(HANDOFF_GDS) HANDOFF_SOURCES=$(HANDOFF_SOURCES) HANDOFF_MODES="$(HANDOFF_MODES)" \
	  HANDOFF_CORNERS="$(HANDOFF_CORNERS)" $(OPENROAD) flow/handoff.tcl,handoff)
	@cat $(RESULTS)/reports/handoff.txt

.DEFAULT_GOAL := $(handoff_default_goal)
