# HAND-OFF VIEWS
# What chip integration receives: the assembled GDS, each partition's abstract and timing views, and every
# level's routed netlist, parasitics and constraints. Read after flow.mk and top.mk.
HANDOFF := $(BUILD)/handoff

$(HANDOFF)/%/final.v $(HANDOFF)/%/final.spef: $(BUILD)/%/final.odb flow/afd_top/export.tcl
	@mkdir -p $(HANDOFF)/$*
	EXPORT_DB=$(BUILD)/$*/final.odb EXPORT_DIR=$(HANDOFF)/$*/export $(PNR) flow/afd_top/export.tcl \
	  > $(HANDOFF)/$*/export.log 2>&1 || { tail -n 20 $(HANDOFF)/$*/export.log; exit 1; }
	cp $(HANDOFF)/$*/export/$*/layout/final.v $(HANDOFF)/$*/final.v
	cp $(HANDOFF)/$*/export/$*/parasitics/SS.spef $(HANDOFF)/$*/final.spef

define handoff_partition
$(HANDOFF)/$(1)/views.done: $(call view_prefix,$(1)).lef $(foreach corner,$(PNR_CORNERS),$(call view_prefix,$(1))_$(corner).lib) \
  $(BUILD)/$(1)/final.gds
	@mkdir -p $(HANDOFF)/$(1)
	cp $$^ $(HANDOFF)/$(1)/
	@touch $$@
endef
$(foreach block,$(PNR_PARTITIONS),$(eval $(call handoff_partition,$(block))))

$(HANDOFF)/sdc.done: $(wildcard constraints/*.sdc)
	@mkdir -p $(HANDOFF)/constraints
	cp $^ $(HANDOFF)/constraints/
	@touch $@

.PHONY: views
views: $(foreach level,$(PNR_LEVELS),$(HANDOFF)/$(level)/final.v $(HANDOFF)/$(level)/final.spef) \
  $(foreach block,$(PNR_PARTITIONS),$(HANDOFF)/$(block)/views.done) $(BUILD)/afd_top/final.gds $(HANDOFF)/sdc.done
	cp $(BUILD)/afd_top/final.gds $(HANDOFF)/afd_top.gds
	@ls -R $(HANDOFF) | head -40
