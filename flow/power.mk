# Power and cell count by class (a report, not a check)

# Included ahead of the main targets, so the default goal is handed back at the end
power_default_goal := $(.DEFAULT_GOAL)

.PHONY: power-classes

# Without POWER_TABLE the timer gives the power, on POWER_SPEF or on
# placement estimates, with the activity of a sign-off run's
# activity/activity.tcl if POWER_ACTIVITY names one. With POWER_TABLE,
# a sign-off run's power/instances.tsv, the power is sign-off's and its
# figures come from the run's report.json.
POWER_ODB ?= $(RESULTS)/final.odb
POWER_TABLE ?=
POWER_SPEF ?=
POWER_ACTIVITY ?=
POWER_FIGURES ?= $(if $(POWER_TABLE),$(abspath $(dir $(POWER_TABLE))..)/report.json)
POWER_OUT ?= $(RESULTS)/reports/power_classes.txt
POWER_INSTANCES ?= $(basename $(POWER_OUT))_instances.tsv

power-classes:
	@for file in $(POWER_ODB) $(POWER_TABLE) $(POWER_FIGURES) $(POWER_SPEF) $(POWER_ACTIVITY); do \
	  test -f $$file || { echo "power-classes: no file $$file"; exit 1; }; \
	done
	@mkdir -p $(dir $(POWER_OUT)) $(dir $(POWER_INSTANCES))
	POWER_ODB=$(POWER_ODB) POWER_TABLE=$(POWER_TABLE) POWER_SPEF=$(POWER_SPEF) POWER_ACTIVITY=$(POWER_ACTIVITY) \
	  POWER_INSTANCES=$(POWER_INSTANCES) $(OPENROAD) scripts/power_classes.tcl > $(POWER_INSTANCES:.tsv=.log) 2>&1 \
	  || { tail -20 $(POWER_INSTANCES:.tsv=.log); exit 1; }
	$(PYTHON) scripts/power_classes.py $(POWER_INSTANCES) --config signoff/$(DESIGN_NAME).toml --out $(POWER_OUT) \
	  $(if $(POWER_TABLE),--table $(POWER_TABLE) --figures $(POWER_FIGURES))

.DEFAULT_GOAL := $(power_default_goal)
