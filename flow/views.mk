# HAND-OFF VIEWS
# What chip integration receives: the assembled GDS, each partition's abstract and timing views, and every
# level's routed netlist, parasitics, constraints and budgets. Read after flow.mk and top.mk.
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_MODES := func shift
HANDOFF_STA ?= sta -no_init -exit
HANDOFF_PYTHON ?= python3

# ROUTED NETLIST AND PARASITICS
# Flat timing and the hand-off read these, never a sign-off folder.
EXPORT := $(BUILD)/export
export_files = $(EXPORT)/$(1)/layout/final.v $(foreach corner,$(PNR_CORNERS),$(EXPORT)/$(1)/parasitics/$(corner).spef)

$(foreach level,$(PNR_LEVELS),$(eval $(call export_files,$(level)) &: $(BUILD)/$(level)/final.odb flow/common/export.tcl ; \
  $$(check_runner) ; \
  mkdir -p $(EXPORT) ; \
  EXPORT_DB=$(BUILD)/$(level)/final.odb EXPORT_DIR=$(EXPORT) $$(PNR) flow/common/export.tcl > $(EXPORT)/$(level).log 2>&1 || \
    { tail -n 20 $(EXPORT)/$(level).log; exit 1; }))

.PHONY: export $(addprefix export-,$(PNR_LEVELS))
$(foreach level,$(PNR_LEVELS),$(eval export-$(level): $(call export_files,$(level))))
export: $(addprefix export-,$(PNR_LEVELS))

# COPIED VIEWS
# $(1) level
define handoff_copies
$(HANDOFF)/$(1)/$(1).v: $(EXPORT)/$(1)/layout/final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_%.spef: $(EXPORT)/$(1)/parasitics/%.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).gds: $(BUILD)/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).budgets.tsv: $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(PNR_CORNERS), \
  $(HANDOFF_WORK)/$(1).$(mode).$(corner).budgets.tsv))
	@mkdir -p $$(@D)
	printf 'mode\tcorner\tdirection\tport\tbits\tclock\tmin_ps\tmax_ps\treference_pin\treference_ps\tmean_ps\n' > $$@
	cat $$^ >> $$@
endef
$(foreach level,$(PNR_LEVELS),$(eval $(call handoff_copies,$(level))))

# The partitions' abstracts, and their Liberty views written from constraints without driving cells, one corner
# a session.
define handoff_partition
$(HANDOFF)/$(1)/$(1).lef: $(call view_prefix,$(1)).lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_%.lib: $(call view_prefix,$(1))_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).latency.tsv: $(HANDOFF)/clock_latency.tsv
	awk -F '\t' 'NR == 1 || $$$$1 == "$(1)"' $$< > $$@
endef
$(foreach block,$(PNR_PARTITIONS),$(eval $(call handoff_partition,$(block))))

# Every signal pin of the top with its edge, layer and position, in order along each edge.
$(HANDOFF)/afd_top/afd_top.pins.tsv: $(BUILD)/afd_top/final.def scripts/handoff_pins.py
	@mkdir -p $(@D) $(HANDOFF_WORK)
	$(HANDOFF_PYTHON) scripts/handoff_pins.py --def $< --out $@ > $(HANDOFF_WORK)/pin_positions.log || \
	  { cat $(HANDOFF_WORK)/pin_positions.log; exit 1; }

# CONSTRAINTS
# Each level, mode and corner in a session of its own on the routed netlist and parasitics, with the partitions
# as Liberty cells under the top. The written SDC names the reference pin that the sign-off install's
# at_mean_arrival chose, so it loads without that install.
handoff_level_views = $(if $(filter afd_top,$(1)),$(foreach block,$(PNR_PARTITIONS),$(call view_prefix,$(block))_$(2).lib))
handoff_pins = $(if $(filter afd_top.func,$(1).$(2)),$(HANDOFF_WORK)/clock_pins.$(3).tsv)

# $(1) level, $(2) mode, $(3) corner
define handoff_sdc_rules
$(HANDOFF)/$(1)/$(1).$(2).$(3).sdc $(HANDOFF_WORK)/$(1).$(2).$(3).budgets.tsv $(HANDOFF_WORK)/$(1).$(2).$(3).findings \
  $(call handoff_pins,$(1),$(2),$(3)) &: \
  scripts/handoff_sdc.tcl scripts/timing_findings.tcl flow/common/settings.tcl constraints/ocv.sdc $(wildcard constraints/$(1).*.sdc) \
  $(EXPORT)/$(1)/layout/final.v $(EXPORT)/$(1)/parasitics/$(3).spef $(call handoff_level_views,$(1),$(3))
	@mkdir -p $(HANDOFF)/$(1) $(HANDOFF_WORK)
	HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_NETLIST=$(EXPORT)/$(1)/layout/final.v \
	  HANDOFF_SPEF=$(EXPORT)/$(1)/parasitics/$(3).spef HANDOFF_VIEWS="$(call handoff_level_views,$(1),$(3))" \
	  HANDOFF_SDC_OUT=$(HANDOFF)/$(1)/$(1).$(2).$(3).sdc HANDOFF_BUDGETS_OUT=$(HANDOFF_WORK)/$(1).$(2).$(3).budgets.tsv \
	  HANDOFF_FINDINGS_OUT=$(HANDOFF_WORK)/$(1).$(2).$(3).findings \
	  $(if $(call handoff_pins,$(1),$(2),$(3)),HANDOFF_PINS_OUT=$(call handoff_pins,$(1),$(2),$(3))) \
	  $(HANDOFF_STA) scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/$(1).$(2).$(3).log 2>&1 || \
	  { grep -E '^(FAIL|Error)' $(HANDOFF_WORK)/$(1).$(2).$(3).log; tail -n 5 $(HANDOFF_WORK)/$(1).$(2).$(3).log; exit 1; }
	@grep '^Hand-off' $(HANDOFF_WORK)/$(1).$(2).$(3).log

# A bare session, no source allowed, must read the file and leave open exactly what the project's constraints do.
$(HANDOFF_WORK)/$(1).$(2).$(3).check: $(HANDOFF)/$(1)/$(1).$(2).$(3).sdc scripts/check_handoff_sdc.tcl \
  scripts/timing_findings.tcl $(HANDOFF_WORK)/$(1).$(2).$(3).findings $(EXPORT)/$(1)/layout/final.v \
  $(call handoff_level_views,$(1),$(3))
	CHECK_LEVEL=$(1) CHECK_CORNER=$(3) CHECK_SDC=$$< CHECK_NETLIST=$(EXPORT)/$(1)/layout/final.v \
	  CHECK_BASELINE=$(HANDOFF_WORK)/$(1).$(2).$(3).findings \
	  CHECK_VIEWS="$(call handoff_level_views,$(1),$(3))" \
	  $(HANDOFF_STA) scripts/check_handoff_sdc.tcl > $$@.log 2>&1 || \
	  { grep -E '^(FAIL|Error)' $$@.log || tail -n 5 $$@.log; exit 1; }
	@grep -E '^PASS' $$@.log
	@touch $$@
endef
$(foreach level,$(PNR_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(PNR_CORNERS), \
  $(eval $(call handoff_sdc_rules,$(level),$(mode),$(corner))))))

HANDOFF_CHECKS := $(foreach level,$(PNR_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(PNR_CORNERS), \
  $(HANDOFF_WORK)/$(level).$(mode).$(corner).check)))

# CLOCK LATENCY
# Flat, every partition copy under the top, one corner a session.
$(HANDOFF_WORK)/latency.%.tsv: scripts/handoff_latency.tcl flow/common/settings.tcl $(HANDOFF_WORK)/clock_pins.%.tsv \
  $(HANDOFF)/afd_top/afd_top.func.%.sdc $(foreach level,$(PNR_LEVELS),$(EXPORT)/$(level)/layout/final.v $(EXPORT)/$(level)/parasitics/%.spef)
	LATENCY_CORNER=$* LATENCY_EXPORT=$(EXPORT) LATENCY_PINS=$(HANDOFF_WORK)/clock_pins.$*.tsv \
	  LATENCY_SDC=$(HANDOFF)/afd_top/afd_top.func.$*.sdc LATENCY_OUT=$@ \
	  $(HANDOFF_STA) scripts/handoff_latency.tcl > $(HANDOFF_WORK)/latency.$*.log 2>&1 || \
	  { grep -E '^(FAIL|Error)' $(HANDOFF_WORK)/latency.$*.log; tail -n 5 $(HANDOFF_WORK)/latency.$*.log; exit 1; }

$(HANDOFF)/clock_latency.tsv: scripts/latency_table.awk $(foreach corner,$(PNR_CORNERS),$(HANDOFF_WORK)/clock_pins.$(corner).tsv \
  $(HANDOFF_WORK)/latency.$(corner).tsv)
	@mkdir -p $(@D)
	awk -F '\t' -v corners="$(PNR_CORNERS)" -f scripts/latency_table.awk $(filter %.tsv,$^) > $@.new
	mv $@.new $@

# VIEWS
handoff_files = $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).budgets.tsv \
  $(foreach corner,$(PNR_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1).$(mode).$(corner).sdc)) \
  $(if $(filter $(PNR_PARTITIONS),$(1)),$(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).latency.tsv \
    $(foreach corner,$(PNR_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib))
HANDOFF_FILES := $(foreach level,$(PNR_LEVELS),$(call handoff_files,$(level))) $(HANDOFF)/afd_top/afd_top.pins.tsv \
  $(HANDOFF)/clock_latency.tsv

.PHONY: views check-handoff-sdc check-handoff-cases
views: $(HANDOFF_FILES) $(HANDOFF_CHECKS)
	@echo "Hand-off: $(words $(HANDOFF_FILES)) files in $(HANDOFF), $(words $(HANDOFF_CHECKS)) SDC files read standalone"
	@column -t -s "$$(printf '\t')" $(HANDOFF)/clock_latency.tsv

check-handoff-sdc: $(HANDOFF_CHECKS)

# Each bad SDC in tests/cases must fail the standalone read, against the port partition's functional mode at SS.
HANDOFF_CASES := $(wildcard tests/cases/handoff_*.sdc)
check-handoff-cases: scripts/check_handoff_sdc.tcl scripts/timing_findings.tcl $(EXPORT)/afd_port/layout/final.v \
  $(HANDOFF_WORK)/afd_port.func.SS.findings
	@test -n "$(HANDOFF_CASES)" || { echo "FAIL no hand-off SDC cases"; exit 1; }
	@mkdir -p $(HANDOFF_WORK)/cases
	@status=0; \
	for case in $(HANDOFF_CASES); do \
	  log=$(HANDOFF_WORK)/cases/$$(basename $$case .sdc).log; \
	  if CHECK_LEVEL=afd_port CHECK_CORNER=SS CHECK_SDC=$$case CHECK_NETLIST=$(EXPORT)/afd_port/layout/final.v \
	      CHECK_BASELINE=$(HANDOFF_WORK)/afd_port.func.SS.findings \
	      $(HANDOFF_STA) scripts/check_handoff_sdc.tcl > $$log 2>&1; then \
	    echo "case $$case: the check passed a bad SDC"; status=1; \
	  elif grep -q '^FAIL' $$log; then \
	    echo "case $$case: seen to fail: $$(grep '^FAIL' $$log)"; \
	  else \
	    echo "case $$case: the check stopped without a FAIL line"; status=1; \
	  fi; \
	done; \
	exit $$status
