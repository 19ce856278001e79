# LAYOUT CHECKS
# Floorplan, scan and target figures of each level, on its final layout once
# there is one and on the placed layout before that.
BUILD ?= build
CHECK_LEVELS := afd_port afd_fair afd_top
CHECK_DIR := $(BUILD)/checks
CHECK_PYTHON ?= python3
CHECK_STA ?= sta -no_init -no_splash -exit
CHECK_OPENROAD ?= openroad -no_init -no_splash -exit

# CHECK_STAGE=place holds the check to the placed layout even where a routed one exists, as CI does.
CHECK_STAGE ?=
check_def = $(if $(CHECK_STAGE),$(BUILD)/$(1)/$(CHECK_STAGE).def,$(firstword $(wildcard $(BUILD)/$(1)/final.def) $(BUILD)/$(1)/place.def))
check_netlist = $(firstword $(wildcard $(BUILD)/export/$(1)/layout/final.v) $(CHECK_DIR)/$(1)/place.v)
check_spef = $(wildcard $(BUILD)/export/$(1)/parasitics/SS.spef)

.PHONY: checks check-cases $(addprefix check-floorplan-,$(CHECK_LEVELS)) $(addprefix check-targets-,$(CHECK_LEVELS))

checks: $(addprefix check-floorplan-,$(CHECK_LEVELS)) $(addprefix check-targets-,$(CHECK_LEVELS))

$(addprefix check-floorplan-,$(CHECK_LEVELS)): check-floorplan-%:
	$(CHECK_PYTHON) scripts/check_floorplan.py $* --def $(call check_def,$*) --build $(BUILD)

check-targets-afd_port check-targets-afd_fair: check-targets-%:
	$(CHECK_PYTHON) scripts/check_targets.py $* --def $(call check_def,$*) --build $(BUILD)

# Insertion delay and skew are measured flat, with every partition copy under
# the top, so they belong to the top's target check.
check-targets-afd_top: $(foreach level,$(CHECK_LEVELS),$(call check_netlist,$(level)))
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	$(CHECK_PYTHON) scripts/check_targets.py afd_top --def $(call check_def,afd_top) --build $(BUILD) || status=1; \
	PORT_NETLIST=$(call check_netlist,afd_port) FAIR_NETLIST=$(call check_netlist,afd_fair) \
	  TOP_NETLIST=$(call check_netlist,afd_top) PORT_SPEF=$(call check_spef,afd_port) \
	  FAIR_SPEF=$(call check_spef,afd_fair) TOP_SPEF=$(call check_spef,afd_top) \
	  SDC=constraints/afd_top.func.sdc \
	  $(CHECK_STA) scripts/clock_latency.tcl > $(CHECK_DIR)/clock_latency.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|FIGURE|Error)' $(CHECK_DIR)/clock_latency.log || status=1; \
	exit $$status

# netlists written from the placed layouts, until the routed ones are exported
$(CHECK_DIR)/%/place.v: $(BUILD)/%/place.def scripts/write_netlist.tcl
	@mkdir -p $(@D)
	LEVEL=$* DEF=$< VIEWS_BUILD=$(BUILD) NETLIST=$@ $(CHECK_OPENROAD) scripts/write_netlist.tcl > $(@D)/netlist.log 2>&1 || \
	  { tail -n 20 $(@D)/netlist.log; exit 1; }

# Every check must fail on its bad input.
check-cases:
	BUILD=$(BUILD) $(CHECK_PYTHON) tests/cases/bad_layouts.py

# DRC COVERAGE
# On a die of more than 36 windows the sign-off command's deck checks a sample, and each seed draws another.
# make drc-seeds LEVEL=afd_top SEEDS="1 2 3" runs the command's drc once for each seed, each into a folder of
# its own, skips a seed whose report is already there, and tabulates the windows seen so far. LEVEL names the
# sign-off configuration (afd_port_lp); DRC_DEF is the layout that it checks, by default that of the level that
# the configuration names, and DRC_CELLS may name a list of cells to count in the tiles seen. The table also
# gives the share seen of each region of the floorplan, whose macro and partition outlines come from the LEFs
# that the GDS is streamed with and, at the top, from the partitions' views.
DRC_DIR := $(BUILD)/drc
SEEDS ?= 1
DRC_DEF ?= $(BUILD)/$(LEVEL:_lp=)/final.def
DRC_LEFS ?= $(PARTITION_LEFS)
DRC_PARTITION_LEFS ?= $(if $(filter afd_top%,$(LEVEL)),$(foreach block,$(PNR_PARTITIONS),$(call view_prefix,$(block)).lef))
.PHONY: drc-seeds
drc-seeds:
	@test -n "$(LEVEL)" || { echo "drc-seeds needs LEVEL"; exit 1; }
	@mkdir -p $(DRC_DIR)/$(LEVEL)
	@status=0; \
	for seed in $(SEEDS); do \
	  test -f $(DRC_DIR)/$(LEVEL)/seed$$seed/report.json || \
	    signoff run signoff/$(LEVEL).toml --only drc --seed $$seed -j $(THREADS) --out $(DRC_DIR)/$(LEVEL)/seed$$seed \
	      > $(DRC_DIR)/$(LEVEL)/seed$$seed.log 2>&1 || status=1; \
	done; \
	$(PYTHON_EXE) scripts/drc_coverage.py --def $(DRC_DEF) $(if $(DRC_CELLS),--cells $(DRC_CELLS)) \
	  $(foreach file,$(DRC_LEFS),--lef $(file)) $(foreach file,$(DRC_PARTITION_LEFS),--partition-lef $(file)) \
	  $$(ls -d $(DRC_DIR)/$(LEVEL)/seed* | grep -v '\.log$$' | sort -V) || status=1; \
	exit $$status
