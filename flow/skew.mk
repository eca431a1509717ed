# Core clock skew and SLVT share, on a database after the clock tree

# This file is included before the main targets, so it hands the default
# goal back at its end.
skew_default_goal := $(.DEFAULT_GOAL)

SKEW_ODB ?= $(RESULTS)/final.odb

# The final stage extracts one SPEF, which is read for both corners. Other
# databases are measured on placement estimates unless SPEF files are given.
ifeq ($(SKEW_ODB),$(RESULTS)/final.odb)
SKEW_SPEF_SLOW ?= $(RESULTS)/final.spef
SKEW_SPEF_FAST ?= $(RESULTS)/final.spef
endif
SKEW_LIMIT_PS ?= 80
SLVT_ODB ?= $(RESULTS)/final.odb
SLVT_LIMIT_PCT ?= 28

.PHONY: check-skew check-slvt

check-skew:
	SKEW_ODB=$(SKEW_ODB) SKEW_SPEF_SLOW=$(SKEW_SPEF_SLOW) SKEW_SPEF_FAST=$(SKEW_SPEF_FAST) \
	  SKEW_LIMIT_PS=$(SKEW_LIMIT_PS) $(OPENROAD) scripts/clock_skew.tcl

check-slvt:
	SLVT_ODB=$(SLVT_ODB) SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) $(OPENROAD) scripts/check_slvt.tcl

.DEFAULT_GOAL := $(skew_default_goal)
