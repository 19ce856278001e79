# RELEASE 1.1: FUNCTIONAL ECO OF afd_port
# The released RTL and flow stay as they are, so that make rebuilds release
# 1.0's databases. The ECO patches a copy of the sources, synthesizes the
# patched afd_port, and patches its routed database. The released top and
# afd_fair are used as built.
#
# $(ECO_TREE) is laid out like the build folder: afd_port holds the patched
# layout, afd_fair links to the released one, and afd_top links to the
# released top's files and holds its own GDS, which streams the patched
# partition. A make of its own with BUILD=$(ECO_TREE) then builds views,
# export, pictures and checks with the ordinary rules.
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_TREE := $(ECO_DIR)/tree
ECO_PORT := $(ECO_TREE)/afd_port
# release 1.0's top as the start of the top's frozen check (below)
ECO_TOP_START := $(ECO_DIR)/top_start/afd_top.odb
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb model designs design.json
ECO_SOURCE_FILES := $(sort $(shell find $(filter-out design.json,$(ECO_COPIED)) -type f)) design.json

# PATCHED SOURCES
$(ECO_SRC).inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_PATCHES) $(ECO_SOURCE_FILES) flow/common/eco_sources.py > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SRC)/design.json: $(ECO_SRC).inputs
	python3 flow/common/eco_sources.py --out $(ECO_SRC) $(foreach item,$(ECO_COPIED),--copy $(item)) \
	  $(foreach patch,$(ECO_PATCHES),--patch $(patch))

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/design.json

ECO_RTL_afd_port = $(addprefix $(ECO_SRC)/,$(RTL_afd_port))
ECO_RTL_afd_top = $(addprefix $(ECO_SRC)/,$(RTL_afd_top))

# SYNTHESIS OF THE PATCHED PARTITION
# The same script and settings as the release; only the RTL differs.
$(ECO_PORT)/synth/inputs.sha256: $(ECO_SRC)/design.json FORCE
	@mkdir -p $(@D)
	@{ echo '$(call synth_settings,afd_port)'; sha256sum tools/synth.tcl constraints/ocv.sdc \
	  $(wildcard constraints/afd_port.*.sdc) $(ECO_RTL_afd_port) $(SS_LIBERTY) $(MACRO_LIBERTY) $(SYNTH_LEF_FILES); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_PORT)/synth/afd_port.v: $(ECO_PORT)/synth/inputs.sha256
	SYNTH_OUT=$(ECO_PORT)/synth SYNTH_RTL="$(ECO_RTL_afd_port)" \
	SYNTH_LIBERTY="$(SS_LIBERTY) $(MACRO_LIBERTY)" SYNTH_LEF="$(SYNTH_LEF_FILES)" \
	SYNTH_SDC=constraints/afd_port.func.sdc SYNTH_BLACKBOXES="" SYNTH_RESETS="$(SYNTH_RESETS_afd_port)" \
	SYNTH_REBUILD="$(SYNTH_REBUILD)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(THREADS) \
	$(SYNTH) tools/synth.tcl afd_port > $(ECO_PORT)/synth/synth.log 2>&1 || { tail -30 $(ECO_PORT)/synth/synth.log; exit 1; }

# THE PATCH
# The released database's own netlist is compared with the patched RTL's
# synthesis; the scan outputs differ by construction and are left out.
ECO_START := $(BUILD)/afd_port/final.odb
ECO_LIBERTY := $(SS_LIBERTY)
ECO_LEFS := $(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(ASAP7_LEF)/fakeram_256x64.lef

$(ECO_PORT)/start.v: $(ECO_START) flow/common/netlist.tcl
	$(check_runner)
	@mkdir -p $(@D)
	NETLIST_DB=$(ECO_START) NETLIST_OUT=$@ NETLIST_COMPARE_OUT=$(ECO_PORT)/start.compare.v NETLIST_REMOVE_PORTS=scan_out \
	  $(PNR) flow/common/netlist.tcl > $(ECO_PORT)/start_netlist.log 2>&1 || { tail -n 20 $(ECO_PORT)/start_netlist.log; exit 1; }

$(ECO_PORT)/patch.tcl: $(ECO_PORT)/start.v $(ECO_PORT)/synth/afd_port.v flow/common/eco_patch.py
	python3 flow/common/eco_patch.py --old $(ECO_PORT)/start.v --new $(ECO_PORT)/synth/afd_port.v \
	  $(foreach file,$(ECO_LEFS),--lef $(file)) $(foreach file,$(ECO_LIBERTY),--liberty $(file)) \
	  --ignore-port scan_out --tcl $@ --report $(ECO_PORT)/patch.rpt

# The patched layout, routed and repaired.
$(ECO_PORT)/patched.inputs: flow/afd_port/eco.tcl flow/common/eco.tcl $(call flow_common,afd_port) $(ECO_START) \
  $(ECO_PORT)/patch.tcl $(call sdc_inputs,afd_port) $(PNR_PROCS) FORCE
	$(update_inputs)

$(ECO_PORT)/patched.odb: $(ECO_PORT)/patched.inputs
	$(check_runner)
	ECO_START=$(ECO_START) ECO_PATCH=$(ECO_PORT)/patch.tcl BUILD_DIR=$(ECO_PORT) NETLIST=$(ECO_PORT)/synth/afd_port.v \
	  SDC=$(SDC_afd_port) PNR_PROCS="$(PNR_PROCS)" $(PNR) flow/afd_port/eco.tcl > $(ECO_PORT)/eco.log 2>&1 || \
	  { tail -n 30 $(ECO_PORT)/eco.log; exit 1; }

# Area recovery on the patched layout (run 028): hold buffers and timing
# repair's buffers removed and cells made smaller where timing allows, the
# changed nets routed again. Its settings are in the script. The ordinary
# final stage then fills the result and writes the database that sign-off
# reads.
$(ECO_PORT)/route.inputs: flow/afd_port/recover.tcl flow/common/eco_recover.tcl flow/common/eco.tcl \
  $(call flow_common,afd_port) $(ECO_PORT)/patched.odb $(call sdc_inputs,afd_port) $(PNR_PROCS) $(PNR_ACCESS_PROCS) FORCE
	$(update_inputs)

$(ECO_PORT)/route.odb: $(ECO_PORT)/route.inputs
	$(check_runner)
	RECOVER_START=$(ECO_PORT)/patched.odb RECOVER_OUT=$(ECO_PORT)/recovery.rpt RECOVER_CELLS=$(ECO_PORT)/recover_cells.txt \
	  BUILD_DIR=$(ECO_PORT) SDC=$(SDC_afd_port) PNR_PROCS="$(PNR_PROCS) $(PNR_ACCESS_PROCS)" $(PNR) flow/afd_port/recover.tcl \
	  > $(ECO_PORT)/recover.log 2>&1 || { tail -n 30 $(ECO_PORT)/recover.log; exit 1; }

# ATTEMPTS AT A SMALLER PATCH
# Release 1.1's patch reuses a released net only where an exact comparison
# over at most 16 registers agrees. Each attempt below patches and routes the
# released database in a folder of its own, and none of them is release 1.1:
# cut reuses released nets proved equal over cut points, and the others take
# from that only nets whose released slack at the slow corner is at least 50,
# 100 or 200 ps. make eco-attempts tabulates their timing and cell area
# (run 025).
$(ECO_PORT)/start.slack: $(ECO_START) flow/common/eco_slack.tcl
	$(check_runner)
	@mkdir -p $(@D)
	ECO_START=$(ECO_START) SLACK_OUT=$@ SDC=$(SDC_afd_port) $(PNR) flow/common/eco_slack.tcl > $(ECO_PORT)/start_slack.log 2>&1 || \
	  { tail -n 20 $(ECO_PORT)/start_slack.log; exit 1; }

ECO_ATTEMPT_NAMES := cut cut_slack50 cut_slack100 cut_slack200
ECO_ATTEMPT_cut := --cut-points
ECO_ATTEMPT_cut_slack50 := --cut-points --slack $(ECO_PORT)/start.slack --reuse-slack 50
ECO_ATTEMPT_cut_slack100 := --cut-points --slack $(ECO_PORT)/start.slack --reuse-slack 100
ECO_ATTEMPT_cut_slack200 := --cut-points --slack $(ECO_PORT)/start.slack --reuse-slack 200

define eco_attempt
$(ECO_DIR)/attempts/$(1)/patched.odb: $(ECO_PORT)/start.v $(ECO_PORT)/synth/afd_port.v $(ECO_PORT)/start.slack \
  flow/common/eco_patch.py flow/afd_port/eco.tcl flow/common/eco.tcl $(ECO_START)
	$$(check_runner)
	@mkdir -p $$(@D)
	python3 flow/common/eco_patch.py --old $(ECO_PORT)/start.v --new $(ECO_PORT)/synth/afd_port.v \
	  $$(foreach file,$$(ECO_LEFS),--lef $$(file)) $$(foreach file,$$(ECO_LIBERTY),--liberty $$(file)) \
	  --ignore-port scan_out $(ECO_ATTEMPT_$(1)) --tcl $$(@D)/patch.tcl --report $$(@D)/patch.rpt > $$(@D)/patch.log
	ECO_START=$(ECO_START) ECO_PATCH=$$(@D)/patch.tcl BUILD_DIR=$$(@D) NETLIST=$(ECO_PORT)/synth/afd_port.v \
	  SDC=$$(SDC_afd_port) PNR_PROCS="$$(PNR_PROCS)" $$(PNR) flow/afd_port/eco.tcl > $$(@D)/eco.log 2>&1 || \
	  { tail -n 30 $$(@D)/eco.log; exit 1; }
endef
$(foreach attempt,$(ECO_ATTEMPT_NAMES),$(eval $(call eco_attempt,$(attempt))))

.PHONY: eco-attempts
eco-attempts: $(foreach attempt,$(ECO_ATTEMPT_NAMES),$(ECO_DIR)/attempts/$(attempt)/patched.odb)
	@for attempt in $(ECO_ATTEMPT_NAMES); do \
	  printf '%-14s %s\n' $$attempt "$$(grep -E '^(Timing route|Cells route: [0-9])' $(ECO_DIR)/attempts/$$attempt/eco.log | tr '\n' ' ')"; \
	  grep -E '^(cells copied|inverters|released nets|nets proved|proved released)' $(ECO_DIR)/attempts/$$attempt/patch.rpt | sed 's/^/               /'; \
	done

# AREA RECOVERY BOUND
# How much cell area the patched layout could give back at other settings
# (flow/common/eco_recover.tcl, runs 026 and 028), measured on the patch
# step's routed database before recovery. It writes nothing back: setup
# floors of 10 and 30 ps at the changed pins, with the cells on the
# partition's port paths left alone (setup*) or changed too (ports*), and
# timing repair's buffers kept; and (buffers*) at four floors with both.
ECO_RECOVER_SETUP ?= 10 30
ECO_RECOVER_HOLD ?= 15
$(ECO_DIR)/recovery/ports%.rpt: $(ECO_PORT)/patched.odb flow/common/eco_recover.tcl flow/common/settings.tcl \
  flow/common/timing.tcl $(call sdc_inputs,afd_port)
	$(check_runner)
	@mkdir -p $(@D)
	RECOVER_DB=$(ECO_PORT)/patched.odb RECOVER_SETUP=$* RECOVER_HOLD=$(ECO_RECOVER_HOLD) RECOVER_PORT_PATHS=1 \
	  RECOVER_OUT=$@.new SDC=$(SDC_afd_port) $(PNR) flow/common/eco_recover.tcl > $(@D)/ports$*.log 2>&1 || \
	  { tail -n 20 $(@D)/ports$*.log; exit 1; }
	mv $@.new $@

$(ECO_DIR)/recovery/setup%.rpt: $(ECO_PORT)/patched.odb flow/common/eco_recover.tcl flow/common/settings.tcl \
  flow/common/timing.tcl $(call sdc_inputs,afd_port)
	$(check_runner)
	@mkdir -p $(@D)
	RECOVER_DB=$(ECO_PORT)/patched.odb RECOVER_SETUP=$* RECOVER_HOLD=$(ECO_RECOVER_HOLD) RECOVER_OUT=$@.new \
	  SDC=$(SDC_afd_port) $(PNR) flow/common/eco_recover.tcl > $(@D)/setup$*.log 2>&1 || \
	  { tail -n 20 $(@D)/setup$*.log; exit 1; }
	mv $@.new $@

# buffers*: port paths changed and timing repair's buffers removed too, as
# the release's recovery does at its floor of 20 ps (run 028)
ECO_RECOVER_BUFFER_SETUP ?= 10 20 30 40
$(ECO_DIR)/recovery/buffers%.rpt: $(ECO_PORT)/patched.odb flow/common/eco_recover.tcl flow/common/settings.tcl \
  flow/common/timing.tcl $(call sdc_inputs,afd_port)
	$(check_runner)
	@mkdir -p $(@D)
	RECOVER_DB=$(ECO_PORT)/patched.odb RECOVER_SETUP=$* RECOVER_HOLD=$(ECO_RECOVER_HOLD) RECOVER_PORT_PATHS=1 \
	  RECOVER_BUFFERS=1 RECOVER_OUT=$@.new SDC=$(SDC_afd_port) $(PNR) flow/common/eco_recover.tcl > $(@D)/buffers$*.log 2>&1 || \
	  { tail -n 20 $(@D)/buffers$*.log; exit 1; }
	mv $@.new $@

.PHONY: eco-recovery
eco-recovery: $(foreach floor,$(ECO_RECOVER_SETUP),$(ECO_DIR)/recovery/setup$(floor).rpt $(ECO_DIR)/recovery/ports$(floor).rpt) \
  $(foreach floor,$(ECO_RECOVER_BUFFER_SETUP),$(ECO_DIR)/recovery/buffers$(floor).rpt)
	@for file in $^; do echo "== $$file"; grep -v '^#' $$file; done

# THE TREE
# Released files that the tree's own make must take as built are named to
# it as old files (make -o), so that it never rebuilds them.
ECO_TOP_KEPT := final.def final.odb route.odb
ECO_FAIR_KEPT := final.def final.odb final.gds
# The top's final DEF is copied, not linked: it is release 1.1's top layout,
# a file of its own that the frozen check holds to release 1.0's.
$(ECO_TREE)/linked: $(BUILD)/afd_top/final.odb $(BUILD)/afd_fair/final.odb
	@mkdir -p $(ECO_TREE)/afd_top
	ln -sfn ../../afd_fair $(ECO_TREE)/afd_fair
	cd $(ECO_TREE)/afd_top && for file in ../../../afd_top/*; do \
	  case $$(basename $$file) in final.gds|final.def|*.png|*.log) ;; *) ln -sfn $$file . ;; esac; done
	rm -f $(ECO_TREE)/afd_top/final.def
	cp -p $(BUILD)/afd_top/final.def $(ECO_TREE)/afd_top/final.def
	touch $@

ECO_TREE_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_TREE) RTL_afd_port="$(ECO_RTL_afd_port)" \
  RTL_afd_top="$(ECO_RTL_afd_top)" -o $(ECO_PORT)/route.odb \
  $(foreach file,$(ECO_TOP_KEPT),-o $(ECO_TREE)/afd_top/$(file)) $(foreach file,$(ECO_FAIR_KEPT),-o $(ECO_TREE)/afd_fair/$(file))

# The patched partition to GDS and views, the top's GDS with it, and the
# hand-off built again.
.PHONY: eco eco-tree
eco: $(ECO_PORT)/route.odb $(ECO_TREE)/linked $(ECO_TOP_START)
	$(ECO_TREE_MAKE) final-afd_port views-afd_port gds-afd_port gds-afd_top export views
	$(MAKE) --no-print-directory eco-abstract-check eco-except-check

# The frozen table's except list is committed; a patch that removes or adds
# other cells stops here until the list is written again.
ECO_EXCEPT := signoff/afd_port_eco.frozen.toml
$(ECO_PORT)/frozen.toml: $(ECO_PORT)/route.odb flow/common/eco_except.py
	python3 flow/common/eco_except.py --cells $(ECO_PORT)/eco_cells.txt --recovered $(ECO_PORT)/recover_cells.txt --out $@

.PHONY: eco-except-check
eco-except-check: $(ECO_PORT)/frozen.toml
	@cmp -s $< $(ECO_EXCEPT) || { echo "the patch's cells differ from $(ECO_EXCEPT): write it again from $<"; \
	  diff $(ECO_EXCEPT) $< | head -n 20; exit 1; }
	@echo "the patch's cells match $(ECO_EXCEPT)"

# The patched partition's abstract may differ from the released one where
# the router moved wires. The released top's routing is checked against it.
ECO_CHECK_LEFS = $(ECO_PORT)/views/afd_port.lef $(BUILD)/afd_fair/views/afd_fair.lef
.PHONY: eco-abstract-check
eco-abstract-check: $(ECO_TREE)/afd_top/abstract_check.rpt
$(ECO_TREE)/afd_top/abstract_check.rpt: $(BUILD)/afd_top/final.def $(ECO_CHECK_LEFS) flow/afd_top/eco_check.tcl
	$(check_runner)
	CHECK_LEFS="$(ECO_CHECK_LEFS)" CHECK_DEF=$(BUILD)/afd_top/final.def CHECK_REPORT=$@.new \
	  $(PNR) flow/afd_top/eco_check.tcl > $(ECO_TREE)/afd_top/abstract_check.log 2>&1 || \
	  { tail -n 20 $(ECO_TREE)/afd_top/abstract_check.log; exit 1; }
	mv $@.new $@

# THE TOP'S START FOR THE FROZEN CHECK
# Release 1.1's top is release 1.0's layout, so its DEF has the same content
# as release 1.0's, which the sign-off command refuses as the frozen check's
# start; the router's own database is of a newer revision than the command
# reads. The start is release 1.0's top written from its DEF, with release
# 1.0's abstracts, by the OpenROAD that the command runs.
ECO_OPENROAD ?= openroad -no_init -no_splash -exit
ECO_TOP_START_INPUTS := $(BUILD)/afd_top/final.def $(BUILD)/afd_port/views/afd_port.lef \
  $(BUILD)/afd_fair/views/afd_fair.lef flow/afd_top/release_start.tcl flow/common/settings.tcl
$(ECO_TOP_START).inputs: $(ECO_TOP_START_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_TOP_START_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_TOP_START): $(ECO_TOP_START).inputs
	PORT_LEF=$(BUILD)/afd_port/views/afd_port.lef FAIR_LEF=$(BUILD)/afd_fair/views/afd_fair.lef \
	  DEF=$(BUILD)/afd_top/final.def ODB=$@ $(ECO_OPENROAD) flow/afd_top/release_start.tcl > $(@D)/start.log 2>&1 || \
	  { tail -n 20 $(@D)/start.log; exit 1; }

# The check must fail on an abstract whose M5 obstruction covers the whole
# partition, pins' edge strip included.
ECO_CASES := $(ECO_DIR)/cases
.PHONY: eco-abstract-cases
eco-abstract-cases: $(ECO_PORT)/views/afd_port.lef $(BUILD)/afd_top/final.def
	$(check_runner)
	@mkdir -p $(ECO_CASES)
	awk '{ print } /^  OBS$$/ && !done { print "    LAYER M5 ;"; print "     RECT  0 0 123.984 82.656 ;"; done = 1 }' \
	  $(ECO_PORT)/views/afd_port.lef > $(ECO_CASES)/afd_port.lef
	@if CHECK_LEFS="$(ECO_CASES)/afd_port.lef $(BUILD)/afd_fair/views/afd_fair.lef" CHECK_DEF=$(BUILD)/afd_top/final.def \
	    CHECK_REPORT=$(ECO_CASES)/covered.rpt $(PNR) flow/afd_top/eco_check.tcl > $(ECO_CASES)/covered.log 2>&1; then \
	  echo "the abstract check passed an obstruction over the whole partition"; exit 1; \
	fi; \
	grep -m1 'markers between' $(ECO_CASES)/covered.log || { echo "the abstract check failed for another reason"; exit 1; }

# Any other target of the tree, such as an own check: make eco-tree TREE_GOALS="scan-shift flat-timing"
eco-tree: $(ECO_TREE)/linked
	$(ECO_TREE_MAKE) $(TREE_GOALS)
