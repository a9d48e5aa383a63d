# project checks that the sign-off does not make
MACRO_MODELS := $(wildcard models/*.v)
SLICE_MODELS := models/fakeram7_64x256.v

.PHONY: checks checks-self-test slice-scan-shift slice-scan-shift-self-test four-state four-state-synth \
    four-state-self-test vt-share vt-share-self-test slice-clock-report slice-clock-report-self-test top-clock-report
checks: slice-scan-shift four-state four-state-synth vt-share slice-clock-report
checks-self-test: slice-scan-shift-self-test four-state-self-test vt-share-self-test slice-clock-report-self-test

# scan shift through every chain of the stitched slice, in shift mode
SLICE_STITCHED ?= $(SLICE)/stitch.v
SLICE_CHAINS ?= $(SLICE)/chains.tsv
scan_shift = $(PYTHON) scripts/scan_shift.py --netlist $(SLICE_STITCHED) --chains $(SLICE_CHAINS) --top lutx_slice \
    --models $(SLICE_MODELS) --simulator '$(SIM_GATES)' --hold scan_en=1 test_mode=1 rst_n=1 ring_rst_n=1 \
    --work $(SLICE)/scan_shift

slice-scan-shift: $(SLICE_STITCHED) $(SLICE_CHAINS) scripts/scan_shift.py
	$(scan_shift) --report $(SLICE)/scan_shift.txt

slice-scan-shift-self-test: $(SLICE_STITCHED) $(SLICE_CHAINS) scripts/scan_shift.py
	$(scan_shift) --report $(SLICE)/scan_shift_self_test.txt --self-test

# four states from unknown registers through both resets, on the RTL and on the synthesized netlists
# $(call four_state,LEVEL,DESIGN FILES,MACRO MODELS,SIMULATOR,REPORT NAME)
four_state = $(PYTHON) scripts/four_state.py --level $(1) --design $(2) --models $(3) --simulator '$(4)' \
    --work $(BUILD)/lutx_$(1)/$(5) --report $(BUILD)/lutx_$(1)/$(5).txt
FOUR_STATE_FILES := scripts/four_state.py scripts/scan_shift.py tests/four_state/four_state_top.sv tests/four_state/four_state_slice.sv

four-state: $(FOUR_STATE_FILES)
	$(call four_state,slice,$(call design_files,lutx_slice),$(SLICE_MODELS),$(SIM_RTL),four_state_rtl)
	$(call four_state,top,$(call design_files,lutx_top),$(MACRO_MODELS),$(SIM_RTL),four_state_rtl)

four-state-synth: $(SLICE)/synth.v $(TOP)/synth.v $(FOUR_STATE_FILES)
	$(call four_state,slice,$(SLICE)/synth.v,$(SLICE_MODELS),$(SIM_GATES),four_state_synth)
	$(call four_state,top,$(TOP)/synth.v $(SLICE)/synth.v,$(MACRO_MODELS),$(SIM_GATES),four_state_synth)

four-state-self-test: $(SLICE)/synth.v $(TOP)/synth.v $(FOUR_STATE_FILES)
	$(call four_state,slice,$(call design_files,lutx_slice),$(SLICE_MODELS),$(SIM_RTL),four_state_rtl_self_test) --self-test
	$(call four_state,top,$(call design_files,lutx_top),$(MACRO_MODELS),$(SIM_RTL),four_state_rtl_self_test) --self-test
	$(call four_state,slice,$(SLICE)/synth.v,$(SLICE_MODELS),$(SIM_GATES),four_state_synth_self_test) --self-test
	$(call four_state,top,$(TOP)/synth.v $(SLICE)/synth.v,$(MACRO_MODELS),$(SIM_GATES),four_state_synth_self_test) --self-test

# SLVT share of the standard cells of each level
SLICE_VT_VIEW ?= $(SLICE)/place.def
TOP_VT_VIEW ?= $(TOP)/place.def

vt-share: $(SLICE_VT_VIEW) $(TOP_VT_VIEW) scripts/vt_share.py
	$(PYTHON) scripts/vt_share.py lutx_slice=$(SLICE_VT_VIEW) lutx_top=$(TOP_VT_VIEW) --report $(BUILD)/vt_share.txt

vt-share-self-test: $(SLICE_VT_VIEW) $(TOP_VT_VIEW) scripts/vt_share.py
	$(PYTHON) scripts/vt_share.py lutx_slice=$(SLICE_VT_VIEW) lutx_top=$(TOP_VT_VIEW) --report $(BUILD)/vt_share_self_test.txt \
	    --self-test $(BUILD)/vt_share_self_test

# clock insertion delay and spread, one corner a session; an empty SPEF list estimates from the placement
SLICE_CLOCK_DB ?= $(SLICE)/cts.odb
SLICE_CLOCK_SPEF ?=
# $(call clock_report,CORNER,LIBRARIES,NAME,EXTRA ENVIRONMENT)
clock_report = INPUT_DB=$(SLICE_CLOCK_DB) SPEF="$(SLICE_CLOCK_SPEF)" LIBS="$(2)" CORNER=$(1) SDC_FILE=$(SLICE_SDC) \
    REPORT=$(SLICE)/$(3).txt $(4) $(call PNR_RUN,scripts/clock_report.tcl,$(SLICE)/$(3).log)

slice-clock-report: THREADS := 3
slice-clock-report: $(SLICE_CLOCK_DB) $(SLICE_CLOCK_SPEF) scripts/clock_report.tcl
	$(call clock_report,slow,$(SLOW_LIBS),clock_report_slow)
	$(call clock_report,fast,$(FAST_LIBS),clock_report_fast)
	@cat $(SLICE)/clock_report_slow.txt $(SLICE)/clock_report_fast.txt

slice-clock-report-self-test: THREADS := 3
slice-clock-report-self-test: $(SLICE_CLOCK_DB) $(SLICE_CLOCK_SPEF) scripts/clock_report.tcl
	$(call clock_report,slow,$(SLOW_LIBS),clock_report_self_test,SELF_TEST=1)
	@cat $(SLICE)/clock_report_self_test.txt

# flat across both levels: the top's netlist with the slice's in each instance, each with its SPEF
TOP_CLOCK_NETLISTS ?= $(TOP)/final.v $(SLICE)/final.v
TOP_CLOCK_SPEF ?= $(TOP)/final.spef $(foreach slice,0 1 2 3,u_slice_$(slice)=$(SLICE)/final.spef)
# $(call top_clock_report,CORNER,LIBRARIES)
top_clock_report = NETLISTS="$(TOP_CLOCK_NETLISTS)" DESIGN=lutx_top SPEF="$(TOP_CLOCK_SPEF)" LIBS="$(2)" CORNER=$(1) \
    SDC_FILE=$(TOP_SDC) REPORT=$(TOP)/clock_report_$(1).txt $(call PNR_RUN,scripts/clock_report.tcl,$(TOP)/clock_report_$(1).log)

top-clock-report: THREADS := 3
top-clock-report: $(TOP_CLOCK_NETLISTS) $(foreach entry,$(TOP_CLOCK_SPEF),$(lastword $(subst =, ,$(entry)))) scripts/clock_report.tcl
	$(call top_clock_report,slow,$(SLOW_LIBS))
	$(call top_clock_report,fast,$(FAST_LIBS))
	@cat $(TOP)/clock_report_slow.txt $(TOP)/clock_report_fast.txt

# floorplan and scan targets of the placed levels, and one planted fault that must fail
FLOORPLAN_LEFS := $(filter-out $(TECH_LEF),$(LEF_FILES))
floorplan_check = $(PYTHON) scripts/check_floorplan.py $(1) $(2) --lef $(FLOORPLAN_LEFS) $(3) --place-script flow/lutx_$(1)/place.tcl

.PHONY: floorplan-check floorplan-check-self-test flow-gate ci ci-function ci-layout
floorplan-check: $(SLICE)/place.def $(TOP)/place.def scripts/check_floorplan.py
	$(call floorplan_check,slice,$(SLICE)/place.def)
	$(call floorplan_check,top,$(TOP)/place.def,$(SLICE_LEF))

floorplan-check-self-test: $(SLICE)/place.def scripts/check_floorplan.py
	sed 's/\(g_queue\\\[1\\\]\.u_ram\.u_macro fakeram7_64x256 + FIXED ( [0-9]* [0-9]* )\) N ;/\1 FN ;/' $(SLICE)/place.def \
	    > $(SLICE)/place_planted.def
	! $(call floorplan_check,slice,$(SLICE)/place_planted.def)

# negative slack and router violations, against the rows of signoff/pending
flow-gate: $(SLICE)/route_summary.txt $(TOP)/route_summary.txt scripts/flow_gate.py
	$(PYTHON) scripts/flow_gate.py lutx_slice $(SLICE)/route_summary.txt --drc $(SLICE)/route_drc.rpt
	$(PYTHON) scripts/flow_gate.py lutx_top $(TOP)/route_summary.txt --drc $(TOP)/route_drc.rpt
	! $(PYTHON) scripts/flow_gate.py lutx_slice $(SLICE)/route_global_summary.txt --pending /dev/null > /dev/null

# test command of CI
CI_OUT := $(BUILD)/ci

ci:
	$(MAKE) --no-print-directory -j2 ci-function ci-layout

ci-function:
	$(SIGNOFF) run signoff/lutx_top.toml --only lock,design,bench,mutants --out $(CI_OUT)/top_function
	$(SIGNOFF) run signoff/lutx_slice.toml --only lock,design,bench --out $(CI_OUT)/slice_function

ci-layout:
	$(MAKE) --no-print-directory slice slice-route slice-gds slice-views
	$(MAKE) --no-print-directory top top-route top-gds
	$(SIGNOFF) run signoff/lutx_slice.toml --early $(SLICE)/place.def --out $(CI_OUT)/slice_early
	$(SIGNOFF) run signoff/lutx_top.toml --early $(TOP)/place.def --out $(CI_OUT)/top_early
	$(SIGNOFF) run signoff/lutx_slice.toml --only placement,macros,grid,routing --out $(CI_OUT)/slice_layout
	$(MAKE) --no-print-directory floorplan-check floorplan-check-self-test flow-gate
	$(MAKE) --no-print-directory slice-equiv slice-equiv-self-test top-equiv
