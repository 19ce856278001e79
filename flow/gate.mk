# PLACEMENT GATE
# The placed database of a partition against each mode's constraints: constraint gaps, queries that match
# nothing, illegal macros and open supplies fail it.
GATE_MODES := func shift

define gate_mode_rules
.PHONY: gate-$(1)-$(2)
gate-$(1)-$(2): $(BUILD)/$(1)/place.odb
	$$(check_runner)
	@mkdir -p $(BUILD)/$(1)/gate
	GATE_DB=$(BUILD)/$(1)/place.odb GATE_REPORTS=$(BUILD)/$(1)/gate/$(2) SDC=constraints/$(1).$(2).sdc \
	  $$(PNR) flow/common/gate.tcl > $(BUILD)/$(1)/gate/$(2).log 2>&1 || \
	  { grep -E '^GATE FAULT' $(BUILD)/$(1)/gate/$(2).log; tail -n 5 $(BUILD)/$(1)/gate/$(2).log; exit 1; }
	@grep '^Gate passed' $(BUILD)/$(1)/gate/$(2).log
endef

$(foreach level,$(PNR_PARTITIONS),$(foreach mode,$(GATE_MODES),$(eval $(call gate_mode_rules,$(level),$(mode)))))

.PHONY: $(addprefix gate-,$(PNR_PARTITIONS))
$(foreach level,$(PNR_PARTITIONS),$(eval gate-$(level): $(foreach mode,$(GATE_MODES),gate-$(level)-$(mode))))

# GATE CASES
# Each case is a bad input that the gate must refuse with a fault of the given kind. A case is either an SDC
# read in place of the level's own, or a script that damages a copy of the placed database.
GATE_CASES_afd_port := missing_port:constraint unconstrained:endpoint open_supply:supply \
  macro_overlap:macro macro_off_track:macro

case_name = $(word 1,$(subst :, ,$(1)))
case_kind = $(word 2,$(subst :, ,$(1)))

define gate_case_rules
.PHONY: gate-case-$(1)-$(2)
gate-case-$(1)-$(2): $(BUILD)/$(1)/place.odb
	$$(check_runner)
	@rm -rf $(BUILD)/$(1)/gate_cases/$(2)
	@mkdir -p $(BUILD)/$(1)/gate_cases/$(2)
	@$(if $(wildcard tests/cases/gate_$(2).tcl), \
	  CASE_IN=$(BUILD)/$(1)/place.odb CASE_OUT=$(BUILD)/$(1)/gate_cases/$(2)/case.odb \
	  $$(PNR) tests/cases/gate_$(2).tcl > $(BUILD)/$(1)/gate_cases/$(2)/case.log 2>&1 || \
	  { tail -n 20 $(BUILD)/$(1)/gate_cases/$(2)/case.log; exit 1; })
	@if GATE_DB=$(if $(wildcard tests/cases/gate_$(2).tcl),$(BUILD)/$(1)/gate_cases/$(2)/case.odb,$(BUILD)/$(1)/place.odb) \
	  GATE_REPORTS=$(BUILD)/$(1)/gate_cases/$(2)/reports \
	  SDC=$(firstword $(wildcard tests/cases/gate_$(2).sdc) constraints/$(1).func.sdc) \
	  $$(PNR) flow/common/gate.tcl > $(BUILD)/$(1)/gate_cases/$(2)/gate.log 2>&1; then \
	  echo "gate case $(2): the gate passed a bad input"; exit 1; fi
	@grep -q '^GATE FAULT $(3):' $(BUILD)/$(1)/gate_cases/$(2)/gate.log || \
	  { echo "gate case $(2): the gate failed, but not on a $(3) fault"; tail -n 20 $(BUILD)/$(1)/gate_cases/$(2)/gate.log; exit 1; }
	@echo "gate case $(2): refused as expected"; grep '^GATE FAULT $(3):' $(BUILD)/$(1)/gate_cases/$(2)/gate.log | cut -c1-200
endef

$(foreach level,$(PNR_PARTITIONS), \
  $(foreach case,$(GATE_CASES_$(level)), \
    $(eval $(call gate_case_rules,$(level),$(call case_name,$(case)),$(call case_kind,$(case))))))

.PHONY: $(addprefix gate-cases-,$(PNR_PARTITIONS))
$(foreach level,$(PNR_PARTITIONS),$(eval gate-cases-$(level): \
  $(foreach case,$(GATE_CASES_$(level)),gate-case-$(level)-$(call case_name,$(case)))))
