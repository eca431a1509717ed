# Scan shift simulation on the netlist of a database

# This file is included before the main targets, so it hands the default
# goal back at its end.
scan_default_goal := $(.DEFAULT_GOAL)

SCAN_ODB ?= $(RESULTS)/final.odb
SCAN_CHAINS_REPORT ?= $(RESULTS)/reports/scan_chains.txt
SCAN_BUILD := build/scan_shift
SCAN_SIMULATOR ?= verilator
SCAN_THREADS := 4

.PHONY: scan-shift

scan-shift:
	$(PYTHON) scripts/scan_shift.py --odb $(SCAN_ODB) --chains $(SCAN_CHAINS_REPORT) --count $(SCAN_CHAINS) \
	  --liberty "$(SLOW_LIBS)" --simulator $(SCAN_SIMULATOR) --threads $(SCAN_THREADS) --out $(SCAN_BUILD)

.DEFAULT_GOAL := $(scan_default_goal)
