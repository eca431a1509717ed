# Clock-gate coverage of the free-running registers (a report, not a check)

# Included ahead of the main targets, so the default goal is handed back at the end
gating_default_goal := $(.DEFAULT_GOAL)

.PHONY: gate-coverage enable-slack

# The report builds no netlist. Without one in RESULTS it reads the main
# build's, so that a side folder can hold the report alone.
GATE_NETLIST ?= $(firstword $(wildcard $(RESULTS)/1_synth.v) build/$(DESIGN_NAME)/1_synth.v)
GATE_DIR ?= $(RESULTS)/gate_coverage
GATE_RUN ?= +test=workload

gate-coverage:
	$(PYTHON) scripts/gate_coverage.py --netlist $(GATE_NETLIST) --build $(GATE_DIR) \
	  --report $(RESULTS)/reports/gate_coverage.txt --run "$(GATE_RUN)" --jobs 3 \
	  --liberty $(SYNTH_LIBS) $(MACRO_LIBS) --macro-models $(foreach macro,$(MACROS),$(PLATFORM_DIR)/verilog/$(macro).v)

# Enable slack of the gates added for power, at the tree stage. A gate's
# enable is checked about 70 ps ahead of a flop's D pin, so each keeps 80 ps.
ENABLE_ODB ?= $(RESULTS)/8_cts.odb
ENABLE_LIMIT_PS ?= 80
ENABLE_GATES ?= *fill_gate* *replay_gate* *walk_gate* *fetch_gate*

enable-slack:
	ENABLE_ODB=$(ENABLE_ODB) ENABLE_LIMIT_PS=$(ENABLE_LIMIT_PS) ENABLE_GATES="$(ENABLE_GATES)" \
	  $(OPENROAD) scripts/enable_slack.tcl

.DEFAULT_GOAL := $(gating_default_goal)
