# Own checks run on planted faults

# Included ahead of the main targets, so the default goal is handed back at the end
cases_default_goal := $(.DEFAULT_GOAL)

CASES := $(RESULTS)/cases
CASES_PLACED_ODB ?= $(RESULTS)/7_placed.odb
CASES_NETLIST ?= $(RESULTS)/1_synth.v
CASES_SCAN_CHAINS ?= $(RESULTS)/reports/scan_chains.txt
CASES_FINAL_ODB ?= $(RESULTS)/final.odb
CASES_FINAL_SPEF ?= $(RESULTS)/final.spef
CASES_FINAL_NETLIST ?= $(RESULTS)/final.v
CASES_FINAL_GDS ?= $(RESULTS)/final.gds

# Cheap enough for CI, on the placed database and the synthesized netlist (about 3 minutes)
CASES_CI := case-floorplan-pin case-floorplan-inside case-floorplan-macro case-floorplan-core case-slvt-share \
  case-slvt-master case-gds-m8 case-four-state case-slew-report case-final-names case-scan-cut
CASES_ALL := $(CASES_CI) case-skew-branch case-handoff-gds case-power-cut-line case-power-unknown

.PHONY: check-cases check-cases-ci $(CASES_ALL)

# A case passes only when its check fails with the expected line.
#
# The source files are tested in the recipe and never made prerequisites,
# because make would otherwise run the flow stages behind them, and a copied
# database has no stage hashes. CASE_INPUT takes the place of the planted
# input, so that a good input can be shown to fail the case.
case_input = $(or $(CASE_INPUT),$(1))

# $(call plant,folder,sources,generator command)
plant = mkdir -p $(CASES)/$(1) && $(if $(CASE_INPUT),test -e $(CASE_INPUT) || { echo "FAIL $@: no $(CASE_INPUT)"; exit 1; },\
  for file in $(2); do test -e $$file || { echo "FAIL $@: no $$file to plant the fault in"; exit 1; }; done; \
  { $(3); } > $(CASES)/$(1)/plant.log 2>&1 || { tail -20 $(CASES)/$(1)/plant.log; echo "FAIL $@: the generator failed"; exit 1; })

# $(call expect,folder,check command,failure line as an extended regexp)
expect = mkdir -p $(CASES)/$(1); { $(2); } > $(CASES)/$(1)/check.log 2>&1; status=$$?; \
  line=$$(grep -m1 -E -- '$(strip $(3))' $(CASES)/$(1)/check.log); \
  if [ $$status -eq 0 ]; then tail -20 $(CASES)/$(1)/check.log; echo "FAIL $@: the check passed"; exit 1; fi; \
  if [ -z "$$line" ]; then tail -20 $(CASES)/$(1)/check.log; \
    echo "FAIL $@: the check stopped with status $$status but without '$(strip $(3))'"; exit 1; fi; \
  echo "pass $@: $$line"

edit_database = CASE_SOURCE=$(1) CASE_CHANGE=$(2) CASE_OUTPUT=$(3) $(OPENROAD) tests/cases/edit_database.tcl

# Every case runs, and the target fails if any of them did not fail its check
check-cases check-cases-ci:
	@failed=""; \
	for case in $(if $(filter check-cases-ci,$@),$(CASES_CI),$(CASES_ALL)); do \
	  $(MAKE) --no-print-directory $$case || failed="$$failed $$case"; \
	done; \
	if [ -n "$$failed" ]; then echo "cases not caught by their checks:$$failed"; exit 1; fi; \
	echo "every check failed on its planted fault: $(if $(filter check-cases-ci,$@),$(CASES_CI),$(CASES_ALL))"

# Floorplan check
case-floorplan-pin:
	@$(call plant,floorplan_pin,$(CASES_PLACED_ODB),\
	  $(call edit_database,$(CASES_PLACED_ODB),pin_south,$(CASES)/floorplan_pin/placed.odb))
	@$(call expect,floorplan_pin,$(MAKE) check-floorplan CHECK_ODB=$(call case_input,$(CASES)/floorplan_pin/placed.odb),\
	  FAIL +pin_sides .*itlb_req_valid on south)

case-floorplan-inside:
	@$(call plant,floorplan_inside,$(CASES_PLACED_ODB),\
	  $(call edit_database,$(CASES_PLACED_ODB),pin_inside,$(CASES)/floorplan_inside/placed.odb))
	@$(call expect,floorplan_inside,$(MAKE) check-floorplan CHECK_ODB=$(call case_input,$(CASES)/floorplan_inside/placed.odb),\
	  FAIL +pin_sides .*ptw_req_valid on inside)

case-floorplan-macro:
	@$(call plant,floorplan_macro,$(CASES_PLACED_ODB),\
	  $(call edit_database,$(CASES_PLACED_ODB),macro_r0,$(CASES)/floorplan_macro/placed.odb))
	@$(call expect,floorplan_macro,$(MAKE) check-floorplan CHECK_ODB=$(call case_input,$(CASES)/floorplan_macro/placed.odb),\
	  FAIL +macro_row .*tag_ram.macro R0 where)

case-floorplan-core:
	@$(call plant,floorplan_core,$(CASES_PLACED_ODB),\
	  $(call edit_database,$(CASES_PLACED_ODB),core_narrow,$(CASES)/floorplan_core/placed.odb))
	@$(call expect,floorplan_core,$(MAKE) check-floorplan CHECK_ODB=$(call case_input,$(CASES)/floorplan_core/placed.odb),\
	  FAIL +utilization +[0-9])

# SLVT share
case-slvt-share:
	@$(call plant,slvt_share,$(CASES_PLACED_ODB),\
	  $(call edit_database,$(CASES_PLACED_ODB),slvt_share,$(CASES)/slvt_share/placed.odb))
	@$(call expect,slvt_share,$(MAKE) check-slvt RESULTS=$(CASES)/slvt_share \
	  SLVT_ODB=$(call case_input,$(CASES)/slvt_share/placed.odb),FAIL SLVT share .* is above)

case-slvt-master:
	@$(call plant,slvt_master,$(CASES_PLACED_ODB),\
	  $(call edit_database,$(CASES_PLACED_ODB),unknown_master,$(CASES)/slvt_master/placed.odb))
	@$(call expect,slvt_master,$(MAKE) check-slvt RESULTS=$(CASES)/slvt_master \
	  SLVT_ODB=$(call case_input,$(CASES)/slvt_master/placed.odb),FAIL NOSUFFIXx1 has no threshold suffix)

# GDS layers, on a layout of one M1 and one M8 box
case-gds-m8:
	@$(call plant,gds_m8,,$(PYTHON) tests/cases/plant_gds.py $(CASES)/gds_m8/layout.gds)
	@$(call expect,gds_m8,$(MAKE) check-gds-layers GDS=$(call case_input,$(CASES)/gds_m8/layout.gds),FAIL 1 shapes on M8)

# Four-state run, with the flop behind inv_ack_valid loading X
case-four-state:
	@$(call plant,four_state,$(CASES_NETLIST),$(PYTHON) tests/cases/unreset_output.py $(CASES_NETLIST) inv_ack_valid \
	  $(CASES)/four_state/netlist.v)
	@$(call expect,four_state,$(MAKE) four-state FOUR_STATE_NETLIST=$(call case_input,$(CASES)/four_state/netlist.v) \
	  FOUR_STATE_DIR=$(CASES)/four_state/run,FAIL inv_ack_valid is [xX])

# ECO slew report parser (FLW-0076), on a violator line with an extra column
case-slew-report:
	@$(call expect,slew_report,CASE_REPORT=$(call case_input,tests/cases/slew_report.txt) \
	  $(OPENROAD) tests/cases/slew_report.tcl,ERROR FLW-0076)

# Final stage names (FLW-0080), on the placed database with a port buffer
# renamed. The check comes before anything that needs routing.
case-final-names:
	@$(call plant,final_names,$(CASES_PLACED_ODB),\
	  $(call edit_database,$(CASES_PLACED_ODB),cell_name,$(CASES)/final_names/placed.odb))
	@$(call expect,final_names,mkdir -p $(CASES)/final_names/stage \
	  && cp $(call case_input,$(CASES)/final_names/placed.odb) $(CASES)/final_names/stage/13_trim.odb \
	  && RESULTS=$(CASES)/final_names/stage $(OPENROAD) flow/final.tcl,ERROR FLW-0080)

# Scan shift, with chain 5 cut at its 1000th flop
case-scan-cut:
	@$(call plant,scan_cut,$(CASES_PLACED_ODB) $(CASES_SCAN_CHAINS),CASE_CHAINS=$(CASES_SCAN_CHAINS) \
	  $(call edit_database,$(CASES_PLACED_ODB),scan_cut,$(CASES)/scan_cut/placed.odb))
	@$(call expect,scan_cut,$(MAKE) scan-shift SCAN_ODB=$(call case_input,$(CASES)/scan_cut/placed.odb) \
	  SCAN_CHAINS_REPORT=$(CASES_SCAN_CHAINS) SCAN_BUILD=$(CASES)/scan_cut/shift,^chain 5: scan_out\[5\] is)

# Clock skew on the routed block, with one branch buffer made a weak hold buffer
case-skew-branch:
	@$(call plant,skew_branch,$(CASES_FINAL_ODB) $(CASES_FINAL_SPEF),\
	  $(call edit_database,$(CASES_FINAL_ODB),slow_branch,$(CASES)/skew_branch/routed.odb))
	@$(call expect,skew_branch,$(MAKE) check-skew RESULTS=$(CASES)/skew_branch SKEW_ODB=$(call case_input,$(CASES)/skew_branch/routed.odb) \
	  SKEW_SPEF_SLOW=$(CASES_FINAL_SPEF) SKEW_SPEF_FAST=$(CASES_FINAL_SPEF),FAIL skew at (slow|fast) is)

# Hand-off views, with an M8 box in the layout. The sub-make gets its own
# results folder, and no input may be named like a flow output in it, or make
# would run the flow there.
case-handoff-gds:
	@$(call plant,handoff_gds,$(CASES_FINAL_ODB) $(CASES_FINAL_SPEF) $(CASES_FINAL_NETLIST) $(CASES_FINAL_GDS),\
	  $(PYTHON) tests/cases/plant_gds.py $(CASES)/handoff_gds/planted.gds --source $(CASES_FINAL_GDS) --top $(DESIGN_NAME))
	@$(call expect,handoff_gds,$(MAKE) handoff RESULTS=$(CASES)/handoff_gds/results HANDOFF_DIR=$(CASES)/handoff_gds/views \
	  HANDOFF_ODB=$(CASES_FINAL_ODB) HANDOFF_SPEF=$(CASES_FINAL_SPEF) HANDOFF_NETLIST=$(CASES_FINAL_NETLIST) \
	  HANDOFF_GDS=$(call case_input,$(CASES)/handoff_gds/planted.gds),FAIL layout: 1 shapes on M8)

# Power classes, on a sign-off table cut short and on one that names an
# instance the database lacks
case-power-cut-line:
	@$(call expect,power_cut_line,$(MAKE) power-classes POWER_ODB=$(CASES_FINAL_ODB) \
	  POWER_TABLE=$(call case_input,tests/cases/power_classes/cut_line/power/instances.tsv) \
	  POWER_OUT=$(CASES)/power_cut_line/classes.txt,line 2: 4 fields)

case-power-unknown:
	@$(call expect,power_unknown,$(MAKE) power-classes POWER_ODB=$(CASES_FINAL_ODB) \
	  POWER_TABLE=$(call case_input,tests/cases/power_classes/unknown_instance/power/instances.tsv) \
	  POWER_OUT=$(CASES)/power_unknown/classes.txt,instances that the database lacks)

.DEFAULT_GOAL := $(cases_default_goal)
