# LEVELS AGREEMENT
# The top's timing through the partitions' views against flat timing, and
# each partition's port budgets against the top's routed layout. Read after
# flow.mk and views.mk.
LEVELS_DIR := $(BUILD)/levels
LEVELS_STA ?= sta -no_init -exit

.PHONY: levels-views levels-budgets levels-cases

levels-views: export
	LEVELS_RESULTS=$(EXPORT) LEVELS_BUILD=$(BUILD) LEVELS_REPORTS=$(LEVELS_DIR)/views $(LEVELS_STA) scripts/levels_views.tcl

# The top's hand-off constraints name the reference pin of its own port budgets.
LEVELS_SDC := $(foreach mode,func shift,$(foreach corner,SS FF,$(HANDOFF)/afd_top/afd_top.$(mode).$(corner).sdc))

levels-budgets: export $(LEVELS_SDC)
	LEVELS_RESULTS=$(EXPORT) LEVELS_SDC_DIR=$(HANDOFF)/afd_top LEVELS_REPORTS=$(LEVELS_DIR)/budgets $(LEVELS_STA) \
	  scripts/levels_budgets.tcl

# Each check must fail on its bad input.
levels-cases: export $(LEVELS_SDC)
	BUILD=$(BUILD) LEVELS_BUILD=$(BUILD) LEVELS_RESULTS=$(EXPORT) LEVELS_SDC_DIR=$(HANDOFF)/afd_top \
	  LEVELS_STA='$(LEVELS_STA)' python3 tests/cases/bad_levels.py
