# SCAN SHIFT SIMULATION
# Each level's latest database with stitched chains is written out as a netlist and shifted through in
# the simulator. The top runs flat, with the partitions' own netlists.
BUILD ?= build
SCAN_LEVELS := afd_port afd_fair afd_top
SCAN_DIR := $(BUILD)/scan
SCAN_PYTHON ?= python3
SCAN_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeregfile_64x64.sv

scan_db = $(firstword $(wildcard $(foreach stage,final route grt cts place,$(BUILD)/$(1)/$(stage).odb)))
scan_blocks_afd_top = afd_port afd_fair

.PHONY: scan-shift scan-cases xprop xprop-cases $(addprefix scan-shift-,$(SCAN_LEVELS))

scan-shift: $(addprefix scan-shift-,$(SCAN_LEVELS))

# A level without a database fails here rather than being skipped.
define scan_level
$(SCAN_DIR)/$(1)/netlist.v: $(or $(call scan_db,$(1)),$(BUILD)/$(1)/final.odb) flow/common/netlist.tcl
	@mkdir -p $$(@D)
	NETLIST_DB=$$< NETLIST_OUT=$$@ NETLIST_COMPARE_OUT=$(SCAN_DIR)/$(1)/compare.v NETLIST_REMOVE_PORTS=scan_out \
	  $$(PNR) flow/common/netlist.tcl > $(SCAN_DIR)/$(1)/netlist.log 2>&1 || { tail -n 20 $(SCAN_DIR)/$(1)/netlist.log; exit 1; }

scan-shift-$(1): $(SCAN_DIR)/$(1)/netlist.v $(foreach block,$(scan_blocks_$(1)),$(SCAN_DIR)/$(block)/netlist.v)
	@echo "scan shift of $(1) on $(call scan_db,$(1))"
	$(SCAN_PYTHON) scripts/scan_shift.py $(1) --netlist $(SCAN_DIR)/$(1)/netlist.v \
	  $(foreach block,$(scan_blocks_$(1)),--block $(block)=$(SCAN_DIR)/$(block)/netlist.v) \
	  $(foreach model,$(SCAN_MODELS),--models $(model)) --cells $(SCAN_CELLS) \
	  --work $(SCAN_DIR)/$(1)/run --sim '$(SIM_GATE_COMMAND)'
endef
$(foreach level,$(SCAN_LEVELS),$(eval $(call scan_level,$(level))))

# Every bad netlist must fail the shift.
scan-cases: $(SCAN_DIR)/afd_fair/netlist.v
	BUILD=$(BUILD) SCAN_CELLS=$(SCAN_CELLS) SCAN_SIM='$(SIM_GATE_COMMAND)' $(SCAN_PYTHON) tests/cases/bad_scan.py

# FOUR-STATE RESET SIMULATION
# The RTL's clock gate instantiates the kit's cell, whose model comes from the kit.
XPROP_DIR := $(SCAN_DIR)/xprop
XPROP_CELLS := $(SCAN_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v

xprop:
	@mkdir -p $(XPROP_DIR)
	{ echo "-v $(XPROP_CELLS)"; for file in $(RTL_afd_top) $(SCAN_MODELS) tests/xprop/xprop_tb.sv; do echo $$file; done; } \
	  > $(XPROP_DIR)/files.f
	$(subst {files},$(XPROP_DIR)/files.f,$(subst {top},xprop_tb,$(SIM_COMMAND))) > $(XPROP_DIR)/sim.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|UNKNOWN|FIGURE)' $(XPROP_DIR)/sim.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^PASS xprop' $(XPROP_DIR)/sim.log; then tail -n 20 $(XPROP_DIR)/sim.log; exit 1; fi

# Every bad RTL copy must fail the check.
xprop-cases:
	BUILD=$(BUILD) XPROP_CELLS=$(XPROP_CELLS) XPROP_FILES="$(RTL_afd_top) $(SCAN_MODELS) tests/xprop/xprop_tb.sv" \
	  SCAN_SIM='$(SIM_COMMAND)' $(SCAN_PYTHON) tests/cases/bad_xprop.py
