LEVELS = afd_port afd_fair afd_top

# RTL of each level, in the order of its design file
design_file = $(if $(filter afd_top,$(1)),design.json,designs/$(1).json)
read_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
$(foreach level,$(LEVELS),$(eval RTL_$(level) := $(call read_files,$(call design_file,$(level)))))

.PHONY: all synth bench early FORCE $(addprefix synth-,$(LEVELS)) $(addprefix bench-,$(LEVELS)) \
	$(addprefix early-,$(LEVELS)) $(addprefix equiv-,$(LEVELS))

all: synth

include tools/tools.mk
-include flow/flow.mk
-include flow/top.mk
-include flow/views.mk
include flow/gate.mk
-include scripts/checks.mk
-include scripts/scan.mk
-include scripts/levels.mk
-include scripts/power.mk

# CONTENT STAMPS
# A stage is redone when the content of its inputs or its settings change, never for a date alone. The stamp
# holds a SHA-256 of each input and is rewritten only when that list differs.
build/%/synth/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ echo '$(call synth_settings,$*)'; sha256sum $(call synth_inputs,$*); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* synthesis inputs changed"; fi

# SYNTHESIS
synth: $(addprefix synth-,$(LEVELS))
$(foreach level,$(LEVELS),$(eval synth-$(level): build/$(level)/synth/$(level).v))

# SIGN-OFF
bench: $(addprefix bench-,$(LEVELS))
$(addprefix bench-,$(LEVELS)): bench-%:
	signoff run signoff/$*_lp.toml --only lock,design,bench

# The early check takes the placed layout once there is one, else the synthesized netlist.
early_input = $(firstword $(wildcard build/$(1)/place.def) build/$(1)/synth/$(1).v)

early: $(addprefix early-,$(LEVELS))
$(foreach level,$(LEVELS),$(eval early-$(level): build/$(level)/synth/$(level).v))
$(addprefix early-,$(LEVELS)): early-%:
	signoff run signoff/$*_lp.toml --early $(call early_input,$*)

# PLACED NETLIST
# The netlist of the placed database, and a copy without the scan outputs for the equivalence check.
EQUIV_SCAN_PORTS = scan_out

build/%/place.v build/%/place.compare.v: build/%/place.odb flow/common/netlist.tcl
	NETLIST_DB=build/$*/place.odb NETLIST_OUT=build/$*/place.v NETLIST_COMPARE_OUT=build/$*/place.compare.v \
	NETLIST_REMOVE_PORTS="$(EQUIV_SCAN_PORTS)" $(PNR) flow/common/netlist.tcl > build/$*/netlist.log 2>&1 || \
	  { tail -n 20 build/$*/netlist.log; exit 1; }

include ci.mk

# FULL SIGN-OFF
# Every level from its RTL to GDS, then the sign-off command on each level, partitions first, one run
# at a time, and beside them the project's own checks, which read only the built layouts. A failing item stops
# nothing here: each result is kept, and the target fails at the end if any did.
SIGNOFF_LEVELS = afd_port_lp afd_fair_lp afd_top_lp
# --record renews runs/signoff.csv, and --release holds each level to the release bars and compares its figures
# with that record, so the two take runs of their own.
SIGNOFF_FLAGS ?=
OWN_CHECKS = $(addprefix check-floorplan-,$(LEVELS)) $(addprefix check-targets-,$(LEVELS)) scan-shift xprop flat-timing \
  levels-views levels-budgets
OWN_LOG = $(BUILD)/checks/own_checks.log

# The top's synthesis reads the partitions' slow views once they exist, so the partitions are built by a make of
# their own first. Otherwise the top would be synthesized without them here and again by the next make.
.PHONY: signoff
signoff:
	$(MAKE) pnr-afd_port pnr-afd_fair
	$(MAKE) gds-afd_top export views
	@mkdir -p $(dir $(OWN_LOG))
	@status=0; \
	( own=0; \
	  for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || { echo "own check $$check failed"; own=1; }; \
	  done; \
	  exit $$own ) > $(OWN_LOG) 2>&1 & own_pid=$$!; \
	for level in $(SIGNOFF_LEVELS); do \
	  signoff run signoff/$$level.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	done; \
	wait $$own_pid || status=1; \
	cat $(OWN_LOG); \
	exit $$status

# EARLIER RELEASES
# Each earlier release is built from its own commit, never from the mainline: the commit's tree is exported by git
# into build/release/NAME and built there by its own make, with its own build folder. RELEASE_GOALS names what to
# make there (default: its full sign-off), and RELEASE_SIGNOFF the configurations that the sign-off command then
# judges there, one run each (make release-1.1 RELEASE_GOALS=eco RELEASE_SIGNOFF=afd_port_eco). Release 1.1 is
# release 1.0's layouts with the functional ECO of afd_port, which its own make applies.
RELEASE_COMMIT_1.0 = 3718abbeca871612cebdb961514d5b1eabd9181d
RELEASE_COMMIT_1.1 = 44df9560ecf40e69c1ab209c3ea253375bc6d66d
RELEASE_COMMIT_1.2 = 9481dc897c91a4342e35fff1091b2fff965bfbdf
RELEASE_GOALS ?= signoff
RELEASE_SIGNOFF ?=
RELEASES = 1.0 1.1 1.2

.PHONY: $(addprefix release-,$(RELEASES))
$(addprefix release-,$(RELEASES)): release-%:
	@git cat-file -e $(RELEASE_COMMIT_$*)^{commit} || { echo "release $*: commit $(RELEASE_COMMIT_$*) is not in this clone"; exit 1; }
	rm -rf build/release/$*
	mkdir -p build/release/$*/build
	git archive $(RELEASE_COMMIT_$*) | tar -x -C build/release/$*
	$(MAKE) -C build/release/$* THREADS=$(THREADS) $(RELEASE_GOALS)
	@status=0; for level in $(RELEASE_SIGNOFF); do \
	  ( cd build/release/$* && signoff run signoff/$$level.toml -j $(THREADS) ) || status=1; \
	done; exit $$status
