# own checks on the final layouts of ECO 1: scan shift, four states and freeze of the slice, and the
# top with the ECO slice in every instance for scan shift, four states, flat timing and flat clocks
.PHONY: eco1-checks eco1-slice-scan-shift eco1-top-scan-shift eco1-four-state-final eco1-flat-timing \
    eco1-top-clock-report eco1-freeze-check
eco1-checks: eco1-slice-scan-shift eco1-top-scan-shift eco1-four-state-final eco1-flat-timing eco1-top-clock-report \
    eco1-freeze-check

eco1-slice-scan-shift: $(ECO1_SLICE)/final.v $(SLICE_CHAINS) scripts/scan_shift.py
	$(call scan_shift,lutx_slice,$(ECO1_SLICE)/final.v,$(SLICE_CHAINS),$(SLICE_MODELS),$(ECO1_SLICE)/scan_shift_final)

eco1-top-scan-shift: $(TOP_FINAL_NETLIST) $(ECO1_SLICE)/final.v $(TOP_CHAINS) $(SLICE_CHAINS) scripts/scan_shift.py
	$(call scan_shift,lutx_top,$(TOP_FINAL_NETLIST) $(ECO1_SLICE)/final.v,$(TOP_CHAINS),$(NETLIST_MODELS),$(ECO1_TOP)/scan_shift) \
	    --block-chains lutx_slice=$(SLICE_CHAINS)

eco1-four-state-final: $(ECO1_SLICE)/final.v $(TOP_FINAL_NETLIST) $(FOUR_STATE_FILES)
	$(call four_state,slice,$(ECO1_SLICE)/final.v,$(SLICE_MODELS),$(SIM_GATES),four_state_final_eco1)
	$(call four_state,top,$(TOP_FINAL_NETLIST) $(ECO1_SLICE)/final.v,$(NETLIST_MODELS),$(SIM_GATES),four_state_final_eco1)

eco1-flat-timing: $(ECO1_SLICE)/final.v $(ECO1_SLICE)/final.spef
	$(MAKE) --no-print-directory flat-timing FLAT=$(ECO1_TOP)/flat FLAT_SLICE_NETLIST=$(ECO1_SLICE)/final.v \
	    FLAT_SLICE_SPEF=$(ECO1_SLICE)/final.spef

eco1-top-clock-report: $(ECO1_SLICE)/final.v $(ECO1_SLICE)/final.spef
	mkdir -p $(ECO1_TOP)
	$(MAKE) --no-print-directory top-clock-report TOP_CLOCK_OUT=$(ECO1_TOP) TOP_CLOCK_NETLISTS="$(TOP)/final.v $(ECO1_SLICE)/final.v" \
	    TOP_CLOCK_SPEF="$(TOP)/final.spef $(foreach slice,0 1 2 3,u_slice_$(slice)=$(ECO1_SLICE)/final.spef)"

eco1-freeze-check: $(ECO1_SLICE)/final.def freeze/lutx_slice.floorplan.tsv scripts/freeze_snapshot.py
	$(PYTHON) scripts/freeze_snapshot.py $(ECO1_SLICE)/final.def --against freeze/lutx_slice.floorplan.tsv
