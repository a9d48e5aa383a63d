# views for chip integration
HANDOFF := $(BUILD)/handoff
HANDOFF_FILES := $(TOP)/final.gds $(TOP)/final.v $(TOP)/final.spef $(TOP)/final.def \
    $(TOP)/views/lutx_top.lef $(foreach corner,ss tt ff,$(TOP)/views/lutx_top_$(corner).lib) $(TOP_SDC_PARTS) \
    $(SLICE)/final.gds $(SLICE)/final.v $(SLICE)/route.spef $(SLICE)/final.def \
    $(SLICE)/views/lutx_slice.lef $(foreach corner,ss tt ff,$(SLICE)/views/lutx_slice_$(corner).lib) $(SLICE_SDC_PARTS) \
    $(TOP)/chains.tsv $(SLICE)/chains.tsv freeze/lutx_top.floorplan.tsv freeze/lutx_slice.floorplan.tsv

.PHONY: handoff
handoff: $(HANDOFF_FILES)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/lutx_top $(HANDOFF)/lutx_slice
	for file in $(filter $(TOP)/% constraints/lutx_top.% freeze/lutx_top.%,$^); do \
	    cp $$file $(HANDOFF)/lutx_top/$$(basename $$file | sed 's/^final\./lutx_top./; s/^chains\./lutx_top.chains./'); done
	for file in $(filter $(SLICE)/% constraints/lutx_slice.% freeze/lutx_slice.%,$^); do \
	    cp $$file $(HANDOFF)/lutx_slice/$$(basename $$file | sed 's/^final\./lutx_slice./; s/^route\./lutx_slice./; s/^chains\./lutx_slice.chains./'); done
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff: $$(wc -l < $(HANDOFF)/SHA256SUMS) files in $(HANDOFF)"
