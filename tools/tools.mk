# TOOLS
SYNTH ?= gatesyn
SIM ?= poppy
EQUIV ?= eqcheck
PNR_EXE ?= laypnr
PNR = $(PNR_EXE) -exit
# Procedures around the layout tool's own commands, sourced by the flow's stage scripts
PNR_PROCS = tools/route_repair.tcl
THREADS ?= 4

SYNTH_VERSION := $(shell $(SYNTH) --version)

# KIT VIEWS
ASAP7 = $(FLOW_HOME)/platforms/asap7
ASAP7_LIB = $(ASAP7)/lib/NLDM
ASAP7_LEF = $(ASAP7)/lef

# Threshold flavours for synthesis. SLVT is left out, which keeps its share of the cells at zero against the
# limit of 28%.
SYNTH_VT ?= LVT RVT

ss_liberty = $(foreach vt,$(1), \
	$(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SS_LIBERTY = $(call ss_liberty,$(SYNTH_VT))
MACRO_LIBERTY = $(ASAP7_LIB)/fakeram_256x64.lib $(ASAP7_LIB)/fakeregfile_64x64.lib
SYNTH_LEF_FILES = $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
	$(foreach vt,$(SYNTH_VT),$(ASAP7_LEF)/asap7sc7p5t_28_$(vt:VT=)_1x_220121a.lef) \
	$(ASAP7_LEF)/fakeram_256x64.lef $(ASAP7_LEF)/fakeregfile_64x64.lef

# DFFHQx4 and DFFLQx4 have no scan twin. Scan flops, clock gates and latches come only from the RTL's
# wrappers or the scan step. The fractional-drive cells are left to repair, as in the kit's own flow.
SYNTH_DONT_USE = DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF* ICG* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*

SYNTH_REBUILD ?= parities chains

# SYNTHESIS OF EACH LEVEL
# The top takes the partitions as black boxes, timed by their slow views once the layout has written them.
SYNTH_BLACKBOXES_afd_top = afd_port afd_fair
SYNTH_RESETS_afd_top = rst_n mgmt_rst_n
SYNTH_RESETS_afd_port = rst_n
SYNTH_RESETS_afd_fair = rst_n
SYNTH_VIEWS_afd_top = $(wildcard build/afd_port/views/afd_port_SS.lib build/afd_fair/views/afd_fair_SS.lib)

# synthesis inputs whose content decides a rebuild, and the settings that go with them
synth_inputs = tools/synth.tcl constraints/ocv.sdc $(wildcard constraints/$(1).*.sdc) \
	$(call design_file,$(1)) $(RTL_$(1)) $(SS_LIBERTY) $(MACRO_LIBERTY) $(SYNTH_LEF_FILES) $(SYNTH_VIEWS_$(1))
synth_settings = $(SYNTH_VERSION) vt=$(SYNTH_VT) boxes=$(SYNTH_BLACKBOXES_$(1)) resets=$(SYNTH_RESETS_$(1)) rebuild=$(SYNTH_REBUILD) dont_use=$(SYNTH_DONT_USE)

define synth_level
build/$(1)/synth/$(1).v: build/$(1)/synth/inputs.sha256
	SYNTH_OUT=build/$(1)/synth \
	SYNTH_RTL="$$(RTL_$(1))" \
	SYNTH_LIBERTY="$$(SS_LIBERTY) $$(MACRO_LIBERTY) $$(SYNTH_VIEWS_$(1))" \
	SYNTH_LEF="$$(SYNTH_LEF_FILES)" \
	SYNTH_SDC=constraints/$(1).func.sdc \
	SYNTH_BLACKBOXES="$$(SYNTH_BLACKBOXES_$(1))" \
	SYNTH_RESETS="$$(SYNTH_RESETS_$(1))" \
	SYNTH_REBUILD="$$(SYNTH_REBUILD)" \
	SYNTH_DONT_USE="$$(SYNTH_DONT_USE)" \
	SYNTH_THREADS=$$(THREADS) \
	$$(SYNTH) tools/synth.tcl $(1) > build/$(1)/synth/synth.log 2>&1 || { tail -30 build/$(1)/synth/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]' build/$(1)/synth/synth.log || true
endef
$(foreach level,$(LEVELS),$(eval $(call synth_level,$(level))))

# SIMULATION
# {top} and {files} are filled in by the caller. Gate-level runs take the kit's cell models without their
# timing checks and path delays.
SIM_RUN = $(SIM) sim
SIM_COMMAND = $(SIM_RUN) --timescale 1ns/1ps --threads $(THREADS) --top {top} -f {files}
SIM_GATE_COMMAND = $(SIM_RUN) -nospecify --timescale 1ns/1ps --threads $(THREADS) --top {top} -f {files}

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so each job runs in the real folder
# behind build/ with copies of its inputs one level down.
EQUIV_BUDGET_S ?= 3600
EQUIV_CLOCKS_afd_top = clk mgmt_clk
EQUIV_CLOCKS_afd_port = clk
EQUIV_CLOCKS_afd_fair = clk

# Placement may size cells to any threshold flavour, so the placed netlist is read with all three.
PLACED_LIBERTY = $(call ss_liberty,LVT RVT SLVT) $(MACRO_LIBERTY)

# $(1) level, $(2) job folder, $(3) netlist, $(4) outputs that the netlist lacks, $(5) liberty
define equiv_job
	rm -rf build/$(1)/$(2)
	mkdir -p build/$(1)/$(2)/in
	cp $(3) build/$(1)/$(2)/in/$(1).v
	cp -r build/$(1)/synth/stages build/$(1)/$(2)/in/
	$(SYNTH) ref --top $(1) $(foreach lib,$(5),--lib $(lib)) \
		$(foreach box,$(SYNTH_BLACKBOXES_$(1)),--blackbox $(box)) $(foreach port,$(4),--remove-port $(port)) \
		--threads $(THREADS) -o build/$(1)/$(2)/in/reference.v --findings build/$(1)/$(2)/in/reference.findings \
		$(RTL_$(1)) > build/$(1)/$(2)/reference.log 2>&1 || { tail -20 build/$(1)/$(2)/reference.log; exit 1; }
	tools/eqcheck_job.sh $(1) "$(EQUIV_CLOCKS_$(1))" $(EQUIV_BUDGET_S) $(THREADS) "$(5)" > build/$(1)/$(2)/job.yaml
	cd $$(readlink -f build/$(1)/$(2)) && $(EQUIV) --config job.yaml > equiv.log 2>&1; \
		status=$$?; tail -15 equiv.log; exit $$status
endef

# The placed netlist has its scan chains stitched: the copy it is compared as lacks the scan outputs, and the
# job holds scan_en low.
define equiv_level
equiv-$(1): build/$(1)/synth/$(1).v
	$$(call equiv_job,$(1),equiv,build/$(1)/synth/$(1).v,,$$(SS_LIBERTY) $$(MACRO_LIBERTY))

equiv-place-$(1): build/$(1)/place.compare.v build/$(1)/synth/$(1).v
	$$(call equiv_job,$(1),equiv_place,build/$(1)/place.compare.v,$$(EQUIV_SCAN_PORTS),$$(PLACED_LIBERTY))
endef
$(foreach level,$(LEVELS),$(eval $(call equiv_level,$(level))))
