# Smiltene-TLB build

include flow/config.mk
-include model/model.mk
-include flow/scan.mk
-include flow/checks.mk
-include flow/skew.mk
-include flow/handoff.mk
-include flow/power.mk
-include flow/gating.mk
-include tests/cases/cases.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
PYTHON := $(or $(PYTHON_EXE),python3)
OPENROAD := openroad -no_init -exit
HASHES := $(RESULTS)/hashes
LOGS := $(RESULTS)/logs

export SDC_FILE := constraints/smiltene_tlb.sdc
design = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json")).get("$(1)") or []))')
export RTL_FILES := $(call design,files)
export RTL_INC := $(call design,inc)
export RTL_DEFINES := $(call design,defines)

.PHONY: all test kit synth floorplan scan_swap pdn place stitch placed tree cts groute droute eco final gds picture \
        final-picture trim tree-picture ci-flow check-stack check-floorplan sources early signoff own-checks clean FORCE
.DELETE_ON_ERROR:

all: gds picture final-picture

# Stages run again when the content of an input changes. Each input file has
# a hash file that is rewritten only when the hash differs, and each stage
# has a list of its settings that is rewritten only when a value differs.
hashed = $(foreach file,$(1),$(HASHES)/$(file:/%=abs/%).sha256)

$(HASHES)/abs/%.sha256: /% FORCE
	@mkdir -p $(@D)
	@sha256sum $< > $@.new && { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

$(HASHES)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< > $@.new && { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

define settings
$(HASHES)/settings/$(1).txt: FORCE
	@mkdir -p $$(@D)
	@printf '%s\n' $(foreach name,$(2),'$(name)=$($(name))') > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef

VIEWS := DESIGN_NAME THREADS MODE TECH_LEF LAYER_RC SIGNAL_WIRE_RC CELL_LEFS MACROS MACRO_LEFS MACRO_LIBS SLOW_LIBS FAST_LIBS \
  DONT_USE ROUTING_LAYERS CLOCK_LAYERS
$(eval $(call settings,kit,PLATFORM_DIR CELL_LEFS MACRO_LEFS))
$(eval $(call settings,synth,DESIGN_NAME RTL_FILES RTL_INC RTL_DEFINES MACROS MACRO_LIBS SYNTH_VT SYNTH_LIBS \
  SYNTH_FLOP_LIB SYNTH_DONT_USE SYNTH_PERIOD_PS SYNTH_DRIVER SYNTH_LOAD_FF TIE_LOW TIE_HIGH PASS_BUFFER ADDER_MAP))
$(eval $(call settings,floorplan,$(VIEWS) PLATFORM_DIR FLOOR_UTILIZATION FLOOR_ASPECT FLOOR_MARGIN FLOOR_DIE SITE \
  TAP_CELL TAP_DISTANCE MACRO_HALO MACRO_CHANNEL MACRO_ROW PIN_LAYER_H PIN_LAYER_V PINS_NORTH PINS_SOUTH PINS_WEST \
  PIN_SPAN_NORTH PIN_SPAN_SOUTH))
$(eval $(call settings,scan_swap,$(VIEWS) TIE_LOW))
$(eval $(call settings,pdn,$(VIEWS) MACRO_HALO))
$(eval $(call settings,place,$(VIEWS) PORT_BUFFER PLACE_DENSITY PLACE_RC_TARGET PLACE_TIMING_OVERFLOW MAX_FANOUT PIN_LAYER_H PIN_LAYER_V PINS_NORTH PINS_SOUTH \
  PINS_WEST PIN_SPAN_NORTH PIN_SPAN_SOUTH))
$(eval $(call settings,stitch,$(VIEWS) PORT_BUFFER SCAN_CHAINS SCAN_REGISTER_CHAIN SCAN_CORE_CLOCK SCAN_REGISTER_CLOCK \
  CTS_LEAF_COUNT CTS_LEAF_SPAN))
$(eval $(call settings,legalize,$(VIEWS) MAX_FANOUT SETUP_MARGIN_PS HOLD_MARGIN_PS HOLD_CELLS SETUP_REPAIR_PCT SETUP_REPAIR_MOVES))
$(eval $(call settings,groute,$(VIEWS) ROUTE_THREADS GRT_ADJUSTMENTS SETUP_MARGIN_PS SETUP_REPAIR_PCT \
  ROUTE_SETUP_REPAIR_MOVES ROUTE_HOLD_MARGIN_PS HOLD_SETUP_MARGIN_PS HOLD_CELLS MAX_FANOUT))
$(eval $(call settings,droute,$(VIEWS) ROUTE_THREADS ROUTE_BOTTOM_LAYER ROUTE_TOP_LAYER ROUTE_ITERATIONS))
$(eval $(call settings,eco_parasitics,$(VIEWS) RCX_RULES))
$(eval $(call settings,eco,$(VIEWS) ROUTE_THREADS MAX_FANOUT SETUP_MARGIN_PS SETUP_REPAIR_PCT ROUTE_SETUP_REPAIR_MOVES \
  ECO_HOLD_MARGIN_PS ECO_ROUTE_ATTEMPTS ECO_ROUTE_SIGNALS ECO_SKEW_TARGET_PS ECO_CLOCK_SLEW_PS HOLD_CELLS ROUTE_BOTTOM_LAYER \
  ROUTE_TOP_LAYER ROUTE_ITERATIONS))
$(eval $(call settings,trim,$(VIEWS) TRIM_SETUP_MARGIN_PS TRIM_SWAPS ECO_HOLD_MARGIN_PS))
$(eval $(call settings,final,$(VIEWS) FILL_CELLS RCX_RULES))
$(eval $(call settings,gds,CELL_GDS DESIGN_NAME))
$(eval $(call settings,tree,$(VIEWS) MACRO_HALO CTS_WIRE_LAYER CTS_LEAF_COUNT CTS_LEAF_SPAN CTS_LEAF_BUFFER CTS_GATE_CELL \
  CTS_MACRO_BUFFER CTS_BRANCH_COUNT CTS_BRANCH_SPAN CTS_BRANCH_BUFFER CTS_SUB_COUNT CTS_TREE_BUFFER CTS_ROOT_BUFFER \
  CTS_TRUNK_DISTANCE CTS_MACRO_SINKS CTS_SUB_SPAN))
$(eval $(call settings,cts,$(VIEWS) CTS_WIRE_LAYER CTS_MACRO_SINKS CTS_HOLD_MARGIN_PS HOLD_SETUP_MARGIN_PS HOLD_CELLS CTS_DELAY_BUFFER \
  CTS_BALANCE_TOLERANCE_PS CTS_BALANCE_ROUNDS CTS_DELAY_STEP_PS CTS_BALANCE_SPREAD_PS SETUP_MARGIN_PS SETUP_REPAIR_PCT SETUP_REPAIR_MOVES \
  CTS_LEAF_SLEW_PS CTS_LEAF_SIZES CTS_GATE_SIZES))

STAGE_INPUTS := flow/open.tcl $(SDC_FILE) /opt/signoff/sdc.tcl $(TECH_LEF) $(LAYER_RC)

# A stage's tool runs with its log in $(LOGS); on failure the log's end is
# shown. Each run's time goes into $(LOGS)/times.txt.
run = mkdir -p $(LOGS) && start=$$SECONDS && { $(1) > $(LOGS)/$(2).log 2>&1 || { tail -30 $(LOGS)/$(2).log; exit 1; }; } \
  && echo "$(2) $$((SECONDS - start)) s" >> $(LOGS)/times.txt

# Reduced technology
kit: $(TECH_LEF)
$(TECH_LEF) $(LAYER_RC) $(KIT)/asap7.lyt &: $(call hashed,scripts/stack_layers.tcl) $(HASHES)/settings/kit.txt
	$(call run,tclsh scripts/stack_layers.tcl -platform $(PLATFORM_DIR) -out $(KIT) \
	  -lefs "$(CELL_LEFS) $(MACRO_LEFS)",0_kit)

check-stack: $(TECH_LEF)
	tclsh scripts/check_stack.tcl $(PLATFORM_DIR) $(KIT)/check

# Synthesis
synth: $(RESULTS)/1_synth.v
$(RESULTS)/1_synth.v: $(call hashed,flow/synth.tcl design.json $(RTL_FILES) \
    $(foreach dir,$(RTL_INC),$(wildcard $(dir)/*))) $(HASHES)/settings/synth.txt
	$(call run,yosys -c flow/synth.tcl,1_synth)
	cp $@ $(RESULTS)/synth.v
	@cat $(RESULTS)/reports/synth_cells.txt

# Floorplan, scan swap, power grid
floorplan: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb: $(call hashed,flow/floorplan.tcl $(STAGE_INPUTS) $(RESULTS)/1_synth.v) \
    $(HASHES)/settings/floorplan.txt
	$(call run,$(OPENROAD) flow/floorplan.tcl,2_floorplan)

scan_swap: $(RESULTS)/3_scan_swap.odb
$(RESULTS)/3_scan_swap.odb: $(call hashed,flow/scan_swap.tcl $(STAGE_INPUTS) $(RESULTS)/2_floorplan.odb) \
    $(HASHES)/settings/scan_swap.txt
	$(call run,$(OPENROAD) flow/scan_swap.tcl,3_scan_swap)

pdn: $(RESULTS)/4_pdn.odb
$(RESULTS)/4_pdn.odb: $(call hashed,flow/pdn.tcl $(STAGE_INPUTS) $(RESULTS)/3_scan_swap.odb) \
    $(HASHES)/settings/pdn.txt
	$(call run,$(OPENROAD) flow/pdn.tcl,4_pdn)

# Placement, scan stitch, repair
place: $(RESULTS)/5_gpl.odb
$(RESULTS)/5_gpl.odb: $(call hashed,flow/place.tcl $(STAGE_INPUTS) $(RESULTS)/4_pdn.odb) \
    $(HASHES)/settings/place.txt
	$(call run,$(OPENROAD) flow/place.tcl,5_gpl)

stitch: $(RESULTS)/6_stitch.odb
$(RESULTS)/6_stitch.odb: $(call hashed,flow/scan_stitch.tcl $(STAGE_INPUTS) $(RESULTS)/5_gpl.odb) \
    $(HASHES)/settings/stitch.txt
	$(call run,$(OPENROAD) flow/scan_stitch.tcl,6_stitch)

placed: $(RESULTS)/7_placed.odb
$(RESULTS)/7_placed.odb $(RESULTS)/7_placed.def &: $(call hashed,flow/legalize.tcl $(STAGE_INPUTS) \
    $(RESULTS)/6_stitch.odb) $(HASHES)/settings/legalize.txt
	$(call run,$(OPENROAD) flow/legalize.tcl,7_placed)
	@cat $(RESULTS)/reports/placed.txt

# Clock tree, then leaf balancing and timing repair after it
tree: $(RESULTS)/8_tree.odb
$(RESULTS)/8_tree.odb: $(call hashed,flow/cts.tcl $(STAGE_INPUTS) $(RESULTS)/7_placed.odb) \
    $(HASHES)/settings/tree.txt
	$(call run,$(OPENROAD) flow/cts.tcl,8_tree)

cts: $(RESULTS)/8_cts.odb
$(RESULTS)/8_cts.odb: $(call hashed,flow/cts_repair.tcl $(STAGE_INPUTS) $(RESULTS)/8_tree.odb) \
    $(HASHES)/settings/cts.txt
	$(call run,$(OPENROAD) flow/cts_repair.tcl,8_cts)
	@cat $(RESULTS)/reports/cts.txt

# Routing
groute: $(RESULTS)/9_groute.odb
$(RESULTS)/9_groute.odb: $(call hashed,flow/groute.tcl $(STAGE_INPUTS) $(RESULTS)/8_cts.odb) \
    $(HASHES)/settings/groute.txt
	$(call run,$(OPENROAD) flow/groute.tcl,9_groute)
	@cat $(RESULTS)/reports/groute.txt

droute: $(RESULTS)/10_route.odb
$(RESULTS)/10_route.odb: $(call hashed,flow/droute.tcl $(STAGE_INPUTS) $(RESULTS)/9_groute.odb) \
    $(HASHES)/settings/droute.txt
	$(call run,$(OPENROAD) flow/droute.tcl,10_route)
	@tail -3 $(LOGS)/10_route.log

# Two ECO rounds on the routed database, each on its own extraction. The
# resizer takes wire-load models for the nets that a round touches, so the
# second round sees the first round's wires as routed.
eco: $(RESULTS)/12_eco.odb
$(RESULTS)/10_route.spef: $(call hashed,flow/eco_parasitics.tcl $(STAGE_INPUTS) $(RESULTS)/10_route.odb) \
    $(HASHES)/settings/eco_parasitics.txt
	$(call run,ECO_INPUT=10_route $(OPENROAD) flow/eco_parasitics.tcl,10_route_parasitics)

$(RESULTS)/11_eco.odb: $(call hashed,flow/eco.tcl $(STAGE_INPUTS) $(RESULTS)/10_route.odb $(RESULTS)/10_route.spef) \
    $(HASHES)/settings/eco.txt
	$(call run,ECO_INPUT=10_route ECO_OUTPUT=11_eco $(OPENROAD) flow/eco.tcl,11_eco)
	@cat $(RESULTS)/reports/11_eco.txt

$(RESULTS)/11_eco.spef: $(call hashed,flow/eco_parasitics.tcl $(STAGE_INPUTS) $(RESULTS)/11_eco.odb) \
    $(HASHES)/settings/eco_parasitics.txt
	$(call run,ECO_INPUT=11_eco $(OPENROAD) flow/eco_parasitics.tcl,11_eco_parasitics)

$(RESULTS)/12_eco.odb: $(call hashed,flow/eco.tcl $(STAGE_INPUTS) $(RESULTS)/11_eco.odb $(RESULTS)/11_eco.spef) \
    $(HASHES)/settings/eco.txt
	$(call run,ECO_INPUT=11_eco ECO_OUTPUT=12_eco $(OPENROAD) flow/eco.tcl,12_eco)
	@cat $(RESULTS)/reports/12_eco.txt

# Last setup trim by threshold voltage on the second round's extraction,
# which keeps every wire
trim: $(RESULTS)/13_trim.odb
$(RESULTS)/12_eco.spef: $(call hashed,flow/eco_parasitics.tcl $(STAGE_INPUTS) $(RESULTS)/12_eco.odb) \
    $(HASHES)/settings/eco_parasitics.txt
	$(call run,ECO_INPUT=12_eco $(OPENROAD) flow/eco_parasitics.tcl,12_eco_parasitics)

$(RESULTS)/13_trim.odb: $(call hashed,flow/trim.tcl $(STAGE_INPUTS) $(RESULTS)/12_eco.odb $(RESULTS)/12_eco.spef) \
    $(HASHES)/settings/trim.txt
	$(call run,TRIM_INPUT=12_eco TRIM_OUTPUT=13_trim $(OPENROAD) flow/trim.tcl,13_trim)
	@grep -h 'FLW-009[1-4]' $(LOGS)/13_trim.log

# Fill, extraction, hand-off netlist and GDS
final: $(RESULTS)/final.odb
$(RESULTS)/final.odb $(RESULTS)/final.def $(RESULTS)/final.v $(RESULTS)/final.spef &: $(call hashed,flow/final.tcl \
    $(STAGE_INPUTS) $(RESULTS)/13_trim.odb) $(HASHES)/settings/final.txt
	$(call run,$(OPENROAD) flow/final.tcl,12_final)

gds: $(RESULTS)/final.gds
$(RESULTS)/final.gds: $(call hashed,scripts/stream_gds.py $(RESULTS)/final.def $(KIT)/asap7.lyt) \
    $(HASHES)/settings/gds.txt
	$(call run,klayout -zz -r scripts/stream_gds.py -rd source_def=$(RESULTS)/final.def -rd lyt=$(KIT)/asap7.lyt \
	  -rd cells="$(CELL_GDS)" -rd top=$(DESIGN_NAME) -rd out=$@,13_gds)

picture: $(RESULTS)/7_placed.png
$(RESULTS)/7_placed.png: $(call hashed,scripts/unit_picture.py $(RESULTS)/7_placed.def $(KIT)/asap7.lyt)
	$(call run,klayout -zz -r scripts/unit_picture.py -rd layout=$(RESULTS)/7_placed.def \
	  -rd lyt=$(KIT)/asap7.lyt -rd out=$@,picture)

final-picture: $(RESULTS)/final.png
$(RESULTS)/final.png: $(call hashed,scripts/unit_picture.py $(RESULTS)/final.def $(KIT)/asap7.lyt)
	$(call run,klayout -zz -r scripts/unit_picture.py -rd layout=$(RESULTS)/final.def \
	  -rd lyt=$(KIT)/asap7.lyt -rd out=$@,final_picture)

# The clk tree, drawn from its edges on a database after the tree (a picture)
TREE_ODB ?= $(RESULTS)/final.odb
tree-picture:
	TREE_ODB=$(TREE_ODB) TREE_EDGES=$(RESULTS)/reports/clock_edges.txt $(OPENROAD) scripts/clock_tree_edges.tcl
	klayout -zz -r scripts/clock_tree_picture.py -rd edges=$(RESULTS)/reports/clock_edges.txt \
	  -rd die="$(FLOOR_DIE)" -rd out=$(RESULTS)/clock_tree.png

# Floorplan and scan targets, on the placed design
CHECK_ODB ?= $(RESULTS)/7_placed.odb
check-floorplan: $(CHECK_ODB)
	CHECK_ODB=$(CHECK_ODB) $(OPENROAD) scripts/check_floorplan.tcl

# The test command: the bench on the RTL, with mutants
test:
	signoff run signoff/$(DESIGN_NAME).toml --only lock,design,bench,mutants,coverage

# The flow as far as CI takes it, with the early sign-off run
ci-flow: placed check-floorplan early

# Package feed points for signoff, from the grid
sources: $(RESULTS)/4_pdn.odb
	$(OPENROAD) scripts/power_sources.tcl

# The whole sign-off run on the final database and GDS, and the project's
# own checks of the targets that signoff does not judge. Every check runs,
# and the target fails if any of them failed.
signoff: $(RESULTS)/final.odb $(RESULTS)/final.gds
	@status=0; \
	signoff run signoff/$(DESIGN_NAME).toml || status=1; \
	$(MAKE) own-checks || status=1; \
	if [ $$status -eq 0 ]; then echo "BLOCK PASS: signoff and own checks"; \
	else echo "BLOCK FAIL: signoff or an own check failed, see above"; fi; \
	exit $$status

OWN_CHECKS := check-floorplan check-slvt check-skew check-gds-layers scan-shift four-state
own-checks: $(RESULTS)/final.odb $(RESULTS)/final.gds
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) $$check CHECK_ODB=$(RESULTS)/final.odb || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed: $(OWN_CHECKS)"

# Its own output folder, since CI runs it beside make test and a run empties
# its folder first
early: $(RESULTS)/7_placed.odb
	signoff run signoff/$(DESIGN_NAME).toml --early $(RESULTS)/7_placed.odb --out build/signoff_early

clean:
	rm -rf $(RESULTS) $(KIT)
