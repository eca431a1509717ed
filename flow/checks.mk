# Checks outside the flow stages

# Included ahead of the main targets, so the default goal is handed back at the end
checks_default_goal := $(.DEFAULT_GOAL)

.PHONY: check-gds-layers four-state macro-paths hold-classes

# No shape on M8, M9, V7 or V8 in the streamed layout
GDS ?= $(RESULTS)/final.gds
check-gds-layers: $(GDS)
	$(PYTHON) scripts/check_gds_layers.py $(GDS) --map $(PLATFORM_DIR)/KLayout/asap7.lyt

# Four-state run of the synthesized netlist
#
# Icarus Verilog 13 evaluates a port expression that compares a struct member with a package
# parameter wrongly (s1.kind == OP_PURGE_TLB in smiltene_tlb reads X), so the run uses the
# netlist and not the RTL. The kit has Verilog for its RVT cells only, so LVT and SLVT cells are
# renamed to their RVT twins, which have the same function.
FOUR_STATE_NETLIST ?= $(RESULTS)/1_synth.v
FOUR_STATE_DIR ?= $(RESULTS)/four_state
CELL_MODELS := $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 \
  SIMPLE_RVT_TT_201020,$(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(group).v)

four-state: $(FOUR_STATE_NETLIST)
	mkdir -p $(FOUR_STATE_DIR)
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(FOUR_STATE_NETLIST) > $(FOUR_STATE_DIR)/netlist.v
	iverilog -g2012 -s four_state_tb -o $(FOUR_STATE_DIR)/run.vvp $(addprefix -l ,$(CELL_MODELS)) \
	  tb/four_state/fakeram.sv $(FOUR_STATE_DIR)/netlist.v tb/four_state_tb.sv > $(FOUR_STATE_DIR)/compile.log 2>&1 \
	  || { grep -v sorry: $(FOUR_STATE_DIR)/compile.log | tail -20; exit 1; }
	vvp -n $(FOUR_STATE_DIR)/run.vvp | tee $(FOUR_STATE_DIR)/run.log
	grep -q '^pass ' $(FOUR_STATE_DIR)/run.log

# The S1 and S5 paths into the macros on the final extraction (a report, not a check)
PATHS_ODB ?= $(RESULTS)/final.odb
PATHS_SPEF ?= $(RESULTS)/final.spef
macro-paths: $(PATHS_ODB) $(PATHS_SPEF)
	PATHS_ODB=$(PATHS_ODB) PATHS_SPEF=$(PATHS_SPEF) $(OPENROAD) scripts/macro_paths.tcl

# Hold buffers by the pins that they serve, on a database that exists (a
# report, not a check, so it builds nothing)
HOLD_ODB ?= $(RESULTS)/final.odb
hold-classes:
	HOLD_ODB=$(HOLD_ODB) HOLD_PREFIX=hold $(OPENROAD) scripts/hold_classes.tcl

.DEFAULT_GOAL := $(checks_default_goal)
