# TOP LEVEL FROM PLACEMENT TO GDS
# Read after flow.mk, whose stage rules and variables it uses.

TOP := $(BUILD)/afd_top
TOP_KIT = $(FLOW_HOME)/platforms/asap7
GDS_PYTHON ?= $(PYTHON_EXE)

# SCAN SEGMENTS
# The lengths of the partitions' chains come from their placed databases.
$(TOP)/segments/%.txt: $(BUILD)/%/place.odb flow/afd_top/segments.tcl flow/common/top_scan.tcl flow/common/settings.tcl
	$(check_runner)
	@mkdir -p $(@D)
	SEGMENT_DB=$< SEGMENT_FILE=$@ $(PNR) flow/afd_top/segments.tcl > $(@D)/$*.log 2>&1 || \
	  { tail -n 20 $(@D)/$*.log; exit 1; }

$(TOP)/scan_segments.txt: $(foreach block,$(PNR_PARTITIONS),$(TOP)/segments/$(block).txt)
	cat $^ > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP)/place.inputs: $(TOP)/scan_segments.txt

# STAGES
$(eval $(call stage_rules,afd_top,cts,$(TOP)/place.odb $(call sdc_inputs,afd_top) $(BLOCK_VIEWS)))
$(eval $(call stage_rules,afd_top,grt,$(TOP)/cts.odb $(call sdc_inputs,afd_top) $(BLOCK_VIEWS)))
$(eval $(call stage_rules,afd_top,route,$(TOP)/grt.odb $(call sdc_inputs,afd_top) $(BLOCK_VIEWS) $(PNR_PROCS)))

$(TOP)/final.odb $(TOP)/final.def: $(TOP)/route.odb
	@test -f $@

# GDS
# The partitions' own GDS go in under their abstracts; the SRAM models have
# no layout.
TOP_LEFS = $(TOP_KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(TOP_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach block,$(PNR_PARTITIONS),$(call view_prefix,$(block)).lef)
TOP_CELL_GDS = $(foreach vt,R L SL,$(TOP_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_BLOCK_GDS = $(foreach block,$(PNR_PARTITIONS),$(BUILD)/$(block)/final.gds)

$(TOP)/final.gds: $(TOP)/final.def flow/common/stream_gds.py $(TOP_BLOCK_GDS)
	$(GDS_PYTHON) flow/common/stream_gds.py --def $(TOP)/final.def --tech $(TOP_KIT)/KLayout/asap7.lyt \
	  $(foreach file,$(TOP_LEFS),--lef $(file)) $(foreach file,$(TOP_CELL_GDS),--cells $(file)) \
	  $(foreach file,$(TOP_BLOCK_GDS),--block $(file)) --allow-empty '^(.*_)?fake' --copy-pins \
	  --out $@ > $(TOP)/gds.log 2>&1 || { tail -n 20 $(TOP)/gds.log; exit 1; }

# PICTURE
# The assembled GDS with the partitions' layouts in, M2 to M6 only, since the M7 to M9 straps cover the rest.
PICTURE_LAYERS = 20/0=\#b8c8e0 30/0=\#90c890 40/0=\#e8b060 50/0=\#d06060 60/0=\#9070c8

$(TOP)/afd_top_final.png: $(TOP)/final.gds flow/common/gds_picture.py
	QT_QPA_PLATFORM=offscreen $(GDS_PYTHON) flow/common/gds_picture.py --gds $< \
	  --layers $(TOP_KIT)/KLayout/asap7.lyp --show $(PICTURE_LAYERS) --width 600 --out $@ > $(TOP)/picture_final.log 2>&1 || \
	  { tail -n 20 $(TOP)/picture_final.log; exit 1; }

# The pictures of the documents, one for each level.
.PHONY: pictures
pictures: $(foreach level,$(PNR_LEVELS),$(BUILD)/pictures/$(level).png $(BUILD)/pictures/$(level)_units.png)

$(BUILD)/pictures/%.png: $(BUILD)/%/final.gds flow/common/gds_picture.py
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen $(GDS_PYTHON) flow/common/gds_picture.py --gds $< \
	  --layers $(TOP_KIT)/KLayout/asap7.lyp --show $(PICTURE_LAYERS) --width $(if $(filter afd_top,$*),600,560) \
	  --out $@ > $(@D)/$*.log 2>&1 || { tail -n 20 $(@D)/$*.log; exit 1; }

# Floorplan review pictures show the routed cells coloured by unit, with the macros and partitions but
# without the grid or wires. Each reads the level's routed DEF and fails when it is missing.
UNIT_PICTURES = $(foreach level,$(PNR_LEVELS),$(BUILD)/pictures/$(level)_units.png)
UNIT_PICTURE_LEFS = $(foreach vt,R L SL,$(TOP_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(TOP_KIT)/lef/fakeram_256x64.lef $(TOP_KIT)/lef/fakeregfile_64x64.lef
UNIT_PICTURE_NOTES_afd_port = --note "The hash has no registers and is drawn with intake." \
  --note "scrub covers the four scrubbers."
UNIT_PICTURE_NOTES_afd_top = --note "intake and verdict cover their four instances each."

$(BUILD)/pictures/afd_top_units.png: $(foreach block,$(PNR_PARTITIONS),$(call view_prefix,$(block)).lef)

$(UNIT_PICTURES): $(BUILD)/pictures/%_units.png: $(BUILD)/%/final.odb flow/common/unit_picture.py
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen $(GDS_PYTHON) flow/common/unit_picture.py --def $(BUILD)/$*/final.def \
	  $(foreach file,$(UNIT_PICTURE_LEFS),--lef $(file)) \
	  $(if $(filter afd_top,$*),$(foreach block,$(PNR_PARTITIONS),--lef $(call view_prefix,$(block)).lef)) \
	  $(UNIT_PICTURE_NOTES_$*) --title "$* cells by unit after routing" --width $(if $(filter afd_top,$*),1400,1200) \
	  --out $@ > $(@D)/$*_units.log 2>&1 || { tail -n 20 $(@D)/$*_units.log; exit 1; }

# BUMP FEED POINTS
# Prints the [power] sources of the sign-off configuration from the grid.
.PHONY: bumps-afd_top
bumps-afd_top: $(TOP)/pdn.odb
	$(check_runner)
	BUILD_DIR=$(TOP) BUMP_STAGE=pdn $(PNR) flow/afd_top/bumps.tcl > $(TOP)/bumps.log 2>&1 || \
	  { tail -n 20 $(TOP)/bumps.log; exit 1; }
	cat $(TOP)/bump_sources.toml

# FLAT TIMING
# Reads every level's routed netlist and parasitics from the export.
.PHONY: flat-timing
flat-timing: export $(foreach corner,SS FF,$(BUILD)/handoff/afd_top/afd_top.func.$(corner).sdc)
	FLAT_RESULTS=$(BUILD)/export FLAT_SDC_DIR=$(BUILD)/handoff/afd_top sta -no_init -exit scripts/flat_timing.tcl

# The flat check must fail on the hand-off constraints with the period cut to 600 ps.
FLAT_CASES := $(BUILD)/flat_cases

.PHONY: flat-cases
flat-cases: export $(BUILD)/handoff/afd_top/afd_top.func.SS.sdc
	@mkdir -p $(FLAT_CASES)
	sed 's/-period 840.000 /-period 600.000 /' $(BUILD)/handoff/afd_top/afd_top.func.SS.sdc > $(FLAT_CASES)/afd_top.func.SS.sdc
	@if FLAT_CORNER=SS FLAT_RESULTS=$(BUILD)/export FLAT_SDC_DIR=$(FLAT_CASES) FLAT_REPORTS=$(FLAT_CASES)/reports \
	    sta -no_init -exit scripts/flat_timing.tcl > $(FLAT_CASES)/cut_period.log 2>&1; then \
	  echo "flat timing passed with a period of 600 ps"; exit 1; \
	fi; \
	grep -m1 '^FAIL setup' $(FLAT_CASES)/cut_period.log || { echo "flat timing failed for another reason"; exit 1; }

.PHONY: gds-afd_top
gds-afd_top: $(TOP)/final.gds $(TOP)/afd_top_final.png
