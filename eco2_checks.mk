# own checks on the final layouts of ECO 2: the top of ECO 2 with the slice of ECO 1 in every
# instance for scan shift, four states, flat timing, flat clocks and freeze; the slice's own are
# those of ECO 1
.PHONY: eco2-checks eco2-top-scan-shift eco2-four-state-final eco2-flat-timing eco2-top-clock-report eco2-freeze-check
eco2-checks: eco1-slice-scan-shift eco2-top-scan-shift eco2-four-state-final eco2-flat-timing eco2-top-clock-report \
    eco1-freeze-check eco2-freeze-check

eco2-top-scan-shift: $(ECO2_TOP)/final.v $(ECO1_SLICE)/final.v $(TOP_CHAINS) $(SLICE_CHAINS) scripts/scan_shift.py
	$(call scan_shift,lutx_top,$(ECO2_TOP)/final.v $(ECO1_SLICE)/final.v,$(TOP_CHAINS),$(NETLIST_MODELS),$(ECO2_TOP)/scan_shift) \
	    --block-chains lutx_slice=$(SLICE_CHAINS)

eco2-four-state-final: $(ECO1_SLICE)/final.v $(ECO2_TOP)/final.v $(FOUR_STATE_FILES)
	$(call four_state,slice,$(ECO1_SLICE)/final.v,$(SLICE_MODELS),$(SIM_GATES),four_state_final_eco2)
	$(call four_state,top,$(ECO2_TOP)/final.v $(ECO1_SLICE)/final.v,$(NETLIST_MODELS),$(SIM_GATES),four_state_final_eco2)

# flat timing with the constraints of ECO 2, whose ring reset is bounded by one clk period through
# each slice, and the budgets of lutx_slice-eco2
eco2-flat-timing: $(ECO2_TOP)/final.v $(ECO2_TOP)/final.spef $(ECO1_SLICE)/final.v $(ECO1_SLICE)/final.spef
	$(MAKE) --no-print-directory flat-timing FLAT=$(ECO2_TOP)/flat FLAT_TOP_NETLIST=$(ECO2_TOP)/final.v \
	    FLAT_TOP_SPEF=$(ECO2_TOP)/final.spef FLAT_SLICE_NETLIST=$(ECO1_SLICE)/final.v FLAT_SLICE_SPEF=$(ECO1_SLICE)/final.spef \
	    FLAT_BUDGETS=signoff/lutx_slice-eco2.toml FLAT_CONSTRAINTS=constraints/eco2

eco2-top-clock-report: $(ECO2_TOP)/final.v $(ECO2_TOP)/final.spef $(ECO1_SLICE)/final.v $(ECO1_SLICE)/final.spef
	$(MAKE) --no-print-directory top-clock-report TOP_CLOCK_OUT=$(ECO2_TOP) \
	    TOP_CLOCK_NETLISTS="$(ECO2_TOP)/final.v $(ECO1_SLICE)/final.v" \
	    TOP_CLOCK_SPEF="$(ECO2_TOP)/final.spef $(foreach slice,0 1 2 3,u_slice_$(slice)=$(ECO1_SLICE)/final.spef)"

eco2-freeze-check: $(ECO2_TOP)/final.def freeze/lutx_top.floorplan.tsv scripts/freeze_snapshot.py
	$(PYTHON) scripts/freeze_snapshot.py $(ECO2_TOP)/final.def --against freeze/lutx_top.floorplan.tsv
