# PHYSICAL FLOW
# Each stage reads the previous stage's database from build/<level>/ and
# writes its own .odb and .def. A stage reruns only when the content of its
# inputs changes: the .inputs file holds their checksums and is rewritten
# only when one of them differs.

BUILD ?= build
PNR_PARTITIONS := afd_port afd_fair
PNR_LEVELS := $(PNR_PARTITIONS) afd_top
PNR_CORNERS := SS TT FF
FLOW_COMMON := $(filter-out $(addprefix flow/common/,abstract.tcl picture.tcl export.tcl),$(wildcard flow/common/*.tcl))
# Scripts that only the top or only the partitions source stay out of the
# other level's inputs.
FLOW_TOP_ONLY := $(filter flow/common/top_%.tcl,$(FLOW_COMMON))
FLOW_PARTITION_ONLY := $(addprefix flow/common/,clock.tcl partition_pdn.tcl routing.tcl)
flow_common = $(filter-out $(if $(filter afd_top,$(1)),$(FLOW_PARTITION_ONLY),$(FLOW_TOP_ONLY)),$(FLOW_COMMON))
IMAGER ?= openroad -no_init -no_splash -exit

# Netlists come from synthesis; the functional-mode constraints time the
# layout, and everything they source counts as an input.
$(foreach level,$(PNR_LEVELS),$(eval NETLIST_$(level) ?= $(BUILD)/$(level)/synth/$(level).v))
$(foreach level,$(PNR_LEVELS),$(eval SDC_$(level) ?= constraints/$(level).func.sdc))
sdc_inputs = $(SDC_$(1)) $(wildcard constraints/$(1).*.sdc) $(wildcard constraints/ocv.sdc)

view_prefix = $(BUILD)/$(1)/views/$(1)
BLOCK_VIEWS := $(foreach block,$(PNR_PARTITIONS),$(call view_prefix,$(block)).lef \
  $(foreach corner,$(PNR_CORNERS),$(call view_prefix,$(block))_$(corner).lib))

stage_env = BUILD_DIR=$(BUILD)/$(1) NETLIST=$(NETLIST_$(1)) SDC=$(SDC_$(1)) PNR_PROCS="$(PNR_PROCS)" \
  BLOCKS="$(foreach block,$(PNR_PARTITIONS),$(call view_prefix,$(block)))"

define check_runner
	@test -n "$(PNR)" || { echo "PNR is not set: include the tool settings first" >&2; exit 1; }
endef

define update_inputs
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# STAGES
# $(1) level, $(2) stage, $(3) inputs besides the scripts
define stage_rules
$(BUILD)/$(1)/$(2).inputs: flow/$(1)/$(2).tcl $(call flow_common,$(1)) $(3) FORCE
	$$(update_inputs)

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).inputs
	$$(check_runner)
	$(call stage_env,$(1)) $$(PNR) flow/$(1)/$(2).tcl > $(BUILD)/$(1)/$(2).log 2>&1 || \
	  { tail -n 30 $(BUILD)/$(1)/$(2).log; exit 1; }

.PHONY: $(2)-$(1)
$(2)-$(1): $(BUILD)/$(1)/$(2).odb
endef

$(foreach level,$(PNR_PARTITIONS),$(eval $(call stage_rules,$(level),floorplan,$(NETLIST_$(level)) flow/$(level)/pins.tcl)))
$(eval $(call stage_rules,afd_top,floorplan,$(NETLIST_afd_top) $(BLOCK_VIEWS) flow/afd_top/pins.tcl))
$(foreach level,$(PNR_LEVELS),$(eval $(call stage_rules,$(level),pdn,$(BUILD)/$(level)/floorplan.odb)))
$(foreach level,$(PNR_PARTITIONS),$(eval $(call stage_rules,$(level),place,$(BUILD)/$(level)/pdn.odb $(call sdc_inputs,$(level)))))
$(eval $(call stage_rules,afd_top,place,$(BUILD)/afd_top/pdn.odb $(call sdc_inputs,afd_top) $(BLOCK_VIEWS)))

# Partitions go on from placement to the routed database.
$(foreach level,$(PNR_PARTITIONS),$(eval $(call stage_rules,$(level),cts,$(BUILD)/$(level)/place.odb $(call sdc_inputs,$(level)))))
$(foreach level,$(PNR_PARTITIONS),$(eval $(call stage_rules,$(level),grt,$(BUILD)/$(level)/cts.odb $(call sdc_inputs,$(level)))))
$(foreach level,$(PNR_PARTITIONS),$(eval $(call stage_rules,$(level),route,$(BUILD)/$(level)/grt.odb $(call sdc_inputs,$(level)) $(PNR_PROCS))))
$(foreach level,$(PNR_PARTITIONS),$(eval $(call stage_rules,$(level),final,$(BUILD)/$(level)/route.odb $(call sdc_inputs,$(level)))))

# PARTITION VIEWS
# LEF from the slow-corner session, Liberty one corner a session.
define view_rules
$(call view_prefix,$(1))_$(2).inputs: flow/common/abstract.tcl $(call flow_common,$(1)) $(BUILD)/$(1)/final.odb $(call sdc_inputs,$(1)) FORCE
	$$(update_inputs)

$(call view_prefix,$(1))_$(2).lib: $(call view_prefix,$(1))_$(2).inputs
	$$(check_runner)
	CORNER=$(2) $(call stage_env,$(1)) $$(PNR) flow/common/abstract.tcl > $(BUILD)/$(1)/views/$(2).log 2>&1 || \
	  { tail -n 30 $(BUILD)/$(1)/views/$(2).log; exit 1; }
endef

$(foreach level,$(PNR_PARTITIONS),$(foreach corner,$(PNR_CORNERS),$(eval $(call view_rules,$(level),$(corner)))))
$(foreach level,$(PNR_PARTITIONS),$(eval $(call view_prefix,$(level)).lef: $(call view_prefix,$(level))_SS.lib))

.PHONY: $(addprefix views-,$(PNR_PARTITIONS))
$(foreach level,$(PNR_PARTITIONS),$(eval views-$(level): $(call view_prefix,$(level)).lef \
  $(foreach corner,$(PNR_CORNERS),$(call view_prefix,$(level))_$(corner).lib)))

# PICTURES
# $(1) level, $(2) stage
define picture_rules
$(BUILD)/$(1)/$(1)_$(2).png: flow/common/picture.tcl $(BUILD)/$(1)/$(2).odb
	BUILD_DIR=$(BUILD)/$(1) STAGE=$(2) QT_QPA_PLATFORM=offscreen \
	  BLOCKS="$(foreach block,$(PNR_PARTITIONS),$(call view_prefix,$(block)))" \
	  $(IMAGER) flow/common/picture.tcl > $(BUILD)/$(1)/picture_$(2).log 2>&1 || \
	  { tail -n 30 $(BUILD)/$(1)/picture_$(2).log; exit 1; }
endef

$(foreach level,$(PNR_LEVELS),$(eval $(call picture_rules,$(level),place)))
$(foreach level,$(PNR_PARTITIONS),$(eval $(call picture_rules,$(level),final)))

# PARTITION GDS
# The SRAM and register file models have no layout and stay empty cells.
PARTITION_KIT = $(FLOW_HOME)/platforms/asap7
PARTITION_LEFS = $(PARTITION_KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PARTITION_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PARTITION_KIT)/lef/fakeram_256x64.lef $(PARTITION_KIT)/lef/fakeregfile_64x64.lef
PARTITION_CELL_GDS = $(foreach vt,R L SL,$(PARTITION_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_PYTHON ?= $(PYTHON_EXE)

define gds_rules
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.odb flow/common/stream_gds.py
	$$(GDS_PYTHON) flow/common/stream_gds.py --def $(BUILD)/$(1)/final.def --tech $(PARTITION_KIT)/KLayout/asap7.lyt \
	  $(foreach file,$(PARTITION_LEFS),--lef $(file)) $(foreach file,$(PARTITION_CELL_GDS),--cells $(file)) \
	  --allow-empty '^fake' --copy-pins --out $$@ > $(BUILD)/$(1)/gds.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/gds.log; exit 1; }

.PHONY: gds-$(1)
gds-$(1): $(BUILD)/$(1)/final.gds
endef

$(foreach level,$(PNR_PARTITIONS),$(eval $(call gds_rules,$(level))))

.PHONY: $(addprefix pnr-,$(PNR_LEVELS)) pnr
$(foreach level,$(PNR_PARTITIONS),$(eval pnr-$(level): final-$(level) views-$(level) gds-$(level) \
  $(BUILD)/$(level)/$(level)_place.png $(BUILD)/$(level)/$(level)_final.png))
pnr-afd_top: place-afd_top $(BUILD)/afd_top/afd_top_place.png
pnr: $(addprefix pnr-,$(PNR_LEVELS))

# RELEASED PINS
# Each level's pins keep release 1.1's sides, layers, shapes and order (flow/LEVEL/pins.tcl), and the floorplan
# carries their places from release 1.1's die onto the current one. The files are written from release 1.1's
# layouts, which make release-1.1 RELEASE_GOALS=eco rebuilds under build/release/1.1.
RELEASED_BUILD ?= build/release/1.1/build
released_def_afd_port = $(RELEASED_BUILD)/eco/tree/afd_port/final.def
released_def_afd_fair = $(RELEASED_BUILD)/afd_fair/final.def
released_def_afd_top = $(RELEASED_BUILD)/eco/tree/afd_top/final.def
.PHONY: released-pins
released-pins:
	$(foreach level,$(PNR_LEVELS),python3 scripts/released_pins.py --def $(released_def_$(level)) \
	  --source "release 1.1's $(level) layout (commit 44df956, run 028)" --out flow/$(level)/pins.tcl &&) true
