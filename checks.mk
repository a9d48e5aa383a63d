# project checks that the sign-off does not make
MACRO_MODELS := $(wildcard models/*.v)
SLICE_MODELS := models/fakeram7_64x256.v
NETLIST_MODELS := models/fakeram7_64x256.v models/fakeregfile_64x64.v

.PHONY: checks checks-self-test slice-scan-shift slice-scan-shift-self-test four-state four-state-synth \
    four-state-self-test vt-share vt-share-self-test slice-clock-report slice-clock-report-self-test top-clock-report \
    checks-routed checks-routed-self-test top-scan-shift top-scan-shift-self-test four-state-final four-state-final-self-test
checks: slice-scan-shift four-state four-state-synth vt-share slice-clock-report
checks-self-test: slice-scan-shift-self-test four-state-self-test vt-share-self-test slice-clock-report-self-test
checks-routed: top-scan-shift four-state-final flat-timing
checks-routed-self-test: top-scan-shift-self-test four-state-final-self-test flat-timing-self-test

SLICE_STITCHED ?= $(SLICE)/stitch.v
SLICE_FINAL_NETLIST ?= $(SLICE)/final.v
SLICE_CHAINS ?= $(SLICE)/chains.tsv
TOP_FINAL_NETLIST ?= $(TOP)/final.v
TOP_CHAINS ?= $(TOP)/chains.tsv

# netlist of the stitched slice, which its stage does not write
$(SLICE)/stitch.v: $(SLICE)/stitch.odb
	$(call EQUIV_NETLIST,$<,$@,$(SLICE)/stitch_netlist.log)

# scan shift through every chain, in shift mode
# $(call scan_shift,DESIGN,NETLISTS,CHAIN FILE,MACRO MODELS,OUTPUT)
scan_shift = $(PYTHON) scripts/scan_shift.py --top $(1) --netlist $(2) --chains $(3) --models $(4) \
    --simulator '$(SIM_GATES)' --hold scan_en=1 test_mode=1 rst_n=1 ring_rst_n=1 --work $(5) --report $(5).txt

slice-scan-shift: $(SLICE_STITCHED) $(SLICE_FINAL_NETLIST) $(SLICE_CHAINS) scripts/scan_shift.py
	$(call scan_shift,lutx_slice,$(SLICE_STITCHED),$(SLICE_CHAINS),$(SLICE_MODELS),$(SLICE)/scan_shift_stitch)
	$(call scan_shift,lutx_slice,$(SLICE_FINAL_NETLIST),$(SLICE_CHAINS),$(SLICE_MODELS),$(SLICE)/scan_shift_final)

slice-scan-shift-self-test: $(SLICE_STITCHED) $(SLICE_FINAL_NETLIST) $(SLICE_CHAINS) scripts/scan_shift.py
	$(call scan_shift,lutx_slice,$(SLICE_STITCHED),$(SLICE_CHAINS),$(SLICE_MODELS),$(SLICE)/scan_shift_stitch_self_test) --self-test
	$(call scan_shift,lutx_slice,$(SLICE_FINAL_NETLIST),$(SLICE_CHAINS),$(SLICE_MODELS),$(SLICE)/scan_shift_final_self_test) --self-test

# The top's chain file lists every element of the slices under their instance, and those rows
# must follow the slice's own chain file.
top_scan_shift = $(call scan_shift,lutx_top,$(TOP_FINAL_NETLIST) $(SLICE_FINAL_NETLIST),$(TOP_CHAINS),$(NETLIST_MODELS),$(1)) \
    --block-chains lutx_slice=$(SLICE_CHAINS)

top-scan-shift: $(TOP_FINAL_NETLIST) $(SLICE_FINAL_NETLIST) $(TOP_CHAINS) $(SLICE_CHAINS) scripts/scan_shift.py
	$(call top_scan_shift,$(TOP)/scan_shift)

top-scan-shift-self-test: $(TOP_FINAL_NETLIST) $(SLICE_FINAL_NETLIST) $(TOP_CHAINS) $(SLICE_CHAINS) scripts/scan_shift.py
	$(call top_scan_shift,$(TOP)/scan_shift_self_test) --self-test

# The top's chain file must run every chain through the slices from west to east, as the RTL
# wires them, and then through the top's own flops, one clock a chain and the same count each.
TOP_CHAIN_RULES = $(PYTHON) scripts/chain_summary.py $(TOP_CHAINS) --blocks u_slice_0 u_slice_1 u_slice_2 u_slice_3 \
    --clocks 0-15=clk 16=ring_clk

.PHONY: top-chains top-chains-self-test
top-chains: $(TOP_CHAINS) scripts/chain_summary.py
	$(TOP_CHAIN_RULES)

top-chains-self-test: $(TOP_CHAINS) scripts/chain_summary.py
	$(TOP_CHAIN_RULES) --self-test

# four states from unknown registers through both resets, on the RTL, the synthesized and the routed netlists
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

# The netlists take the kit's clock gate, so the RTL's model of it stays out.
four-state-final: $(SLICE_FINAL_NETLIST) $(TOP_FINAL_NETLIST) $(FOUR_STATE_FILES)
	$(call four_state,slice,$(SLICE_FINAL_NETLIST),$(SLICE_MODELS),$(SIM_GATES),four_state_final)
	$(call four_state,top,$(TOP_FINAL_NETLIST) $(SLICE_FINAL_NETLIST),$(NETLIST_MODELS),$(SIM_GATES),four_state_final)

four-state-self-test: $(SLICE)/synth.v $(TOP)/synth.v $(FOUR_STATE_FILES)
	$(call four_state,slice,$(call design_files,lutx_slice),$(SLICE_MODELS),$(SIM_RTL),four_state_rtl_self_test) --self-test
	$(call four_state,top,$(call design_files,lutx_top),$(MACRO_MODELS),$(SIM_RTL),four_state_rtl_self_test) --self-test
	$(call four_state,slice,$(SLICE)/synth.v,$(SLICE_MODELS),$(SIM_GATES),four_state_synth_self_test) --self-test
	$(call four_state,top,$(TOP)/synth.v $(SLICE)/synth.v,$(MACRO_MODELS),$(SIM_GATES),four_state_synth_self_test) --self-test

four-state-final-self-test: $(SLICE_FINAL_NETLIST) $(TOP_FINAL_NETLIST) $(FOUR_STATE_FILES)
	$(call four_state,slice,$(SLICE_FINAL_NETLIST),$(SLICE_MODELS),$(SIM_GATES),four_state_final_self_test) --self-test
	$(call four_state,top,$(TOP_FINAL_NETLIST) $(SLICE_FINAL_NETLIST),$(NETLIST_MODELS),$(SIM_GATES),four_state_final_self_test) --self-test

# SLVT share of the standard cells of each level
SLICE_VT_VIEW ?= $(SLICE)/final.def
TOP_VT_VIEW ?= $(TOP)/final.def
VT_VIEWS = lutx_slice=$(SLICE_VT_VIEW) lutx_top=$(TOP_VT_VIEW) lutx_slice-eco1=$(ECO1_SLICE)/final.def \
    lutx_top-eco2=$(ECO2_TOP)/final.def

vt-share: $(SLICE_VT_VIEW) $(TOP_VT_VIEW) $(ECO1_SLICE)/final.def $(ECO2_TOP)/final.def scripts/vt_share.py
	$(PYTHON) scripts/vt_share.py $(VT_VIEWS) --report $(BUILD)/vt_share.txt

vt-share-self-test: $(SLICE_VT_VIEW) $(TOP_VT_VIEW) $(ECO1_SLICE)/final.def $(ECO2_TOP)/final.def scripts/vt_share.py
	$(PYTHON) scripts/vt_share.py $(VT_VIEWS) --report $(BUILD)/vt_share_self_test.txt \
	    --self-test $(BUILD)/vt_share_self_test

# clock insertion delay and spread, one corner a session; an empty SPEF list estimates from the placement
SLICE_CLOCK_DB ?= $(SLICE)/cts.odb
SLICE_CLOCK_SPEF ?=
# $(call clock_report,CORNER,LIBRARIES,NAME,EXTRA ENVIRONMENT)
clock_report = INPUT_DB=$(SLICE_CLOCK_DB) SPEF="$(SLICE_CLOCK_SPEF)" LIBS="$(2)" CORNER=$(1) SDC_FILE=$(SLICE_SDC) \
    REPORT=$(SLICE)/$(3).txt $(4) $(call PNR_RUN,scripts/clock_report.tcl,$(SLICE)/$(3).log)

CLOCK_CORNERS := slow fast
corner_libs = $(if $(filter slow,$(1)),$(SLOW_LIBS),$(FAST_LIBS))
.PHONY: $(addprefix slice-clock-report-,$(CLOCK_CORNERS)) $(addprefix top-clock-report-,$(CLOCK_CORNERS))

# A corner is a target of its own, so that make -k reports both when one fails. The three
# threads are private, so that a stage remade on the way runs at THREADS.
slice-clock-report: $(addprefix slice-clock-report-,$(CLOCK_CORNERS))
	@cat $(foreach corner,$(CLOCK_CORNERS),$(SLICE)/clock_report_$(corner).txt)

$(addprefix slice-clock-report-,$(CLOCK_CORNERS)): private THREADS := 3
$(addprefix slice-clock-report-,$(CLOCK_CORNERS)): slice-clock-report-%: $(SLICE_CLOCK_DB) $(SLICE_CLOCK_SPEF) scripts/clock_report.tcl
	$(call clock_report,$*,$(call corner_libs,$*),clock_report_$*)

slice-clock-report-self-test: private THREADS := 3
slice-clock-report-self-test: $(SLICE_CLOCK_DB) $(SLICE_CLOCK_SPEF) scripts/clock_report.tcl
	$(call clock_report,slow,$(SLOW_LIBS),clock_report_self_test,SELF_TEST=1)
	@cat $(SLICE)/clock_report_self_test.txt

# flat across both levels: the top's netlist with the slice's in each instance, each with its SPEF
TOP_CLOCK_NETLISTS ?= $(TOP)/final.v $(SLICE)/final.v
TOP_CLOCK_SPEF ?= $(TOP)/final.spef $(foreach slice,0 1 2 3,u_slice_$(slice)=$(SLICE)/route.spef)
TOP_CLOCK_OUT ?= $(TOP)
# $(call top_clock_report,CORNER,LIBRARIES)
top_clock_report = NETLISTS="$(TOP_CLOCK_NETLISTS)" DESIGN=lutx_top SPEF="$(TOP_CLOCK_SPEF)" LIBS="$(2)" CORNER=$(1) \
    SDC_FILE=$(TOP_SDC) REPORT=$(TOP_CLOCK_OUT)/clock_report_$(1).txt \
    $(call PNR_RUN,scripts/clock_report.tcl,$(TOP_CLOCK_OUT)/clock_report_$(1).log)

top-clock-report: $(addprefix top-clock-report-,$(CLOCK_CORNERS))
	@cat $(foreach corner,$(CLOCK_CORNERS),$(TOP_CLOCK_OUT)/clock_report_$(corner).txt)

$(addprefix top-clock-report-,$(CLOCK_CORNERS)): private THREADS := 3
$(addprefix top-clock-report-,$(CLOCK_CORNERS)): top-clock-report-%: $(TOP_CLOCK_NETLISTS) \
    $(foreach entry,$(TOP_CLOCK_SPEF),$(lastword $(subst =, ,$(entry)))) scripts/clock_report.tcl
	$(call top_clock_report,$*,$(call corner_libs,$*))

# flat timing across both levels, one session a mode and corner, and the slice's port budgets
# against flat slack
.PHONY: flat-timing flat-timing-self-test
FLAT ?= $(TOP)/flat
FLAT_TOP_NETLIST ?= $(TOP)/final.v
FLAT_TOP_SPEF ?= $(TOP)/final.spef
FLAT_SLICE_NETLIST ?= $(SLICE)/final.v
FLAT_SLICE_SPEF ?= $(SLICE)/route.spef
FLAT_BUDGETS ?= signoff/lutx_slice.toml
FLAT_CONSTRAINTS ?= constraints
FLAT_INSTANCES := u_slice_0 u_slice_1 u_slice_2 u_slice_3
FLAT_MAX_UNANNOTATED_PCT ?= 0.1
FLAT_PLANT ?= u_slice_3/rs_grant
FLAT_PLANT_PF ?= 0.5

# a session is named LEVEL_MODE_CORNER, the level flat or alone
FLAT_SESSIONS := $(foreach level,flat alone,$(foreach mode,func shift,$(foreach corner,SS FF,$(level)_$(mode)_$(corner))))
FLAT_INPUTS = $(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_SLICE_SPEF) scripts/flat_timing.tcl \
    $(wildcard $(FLAT_CONSTRAINTS)/lutx_*.sdc)

# $(call flat_session,MODE_CORNER,OUTPUT)
flat_session = MODE=$(word 1,$(subst _, ,$(1))) CORNER=$(word 2,$(subst _, ,$(1))) \
    LIBS="$(if $(filter %_SS,$(1)),$(SLOW_LIBS),$(FAST_LIBS))" CHECKS="$(if $(filter %_SS,$(1)),setup hold,hold)" \
    OUT=$(2) $(call PNR_RUN,scripts/flat_timing.tcl,$(2).log)
# Flat, the top's exceptions at the slices' pins are those of lutx_top.flat.sdc, written for
# the slices' hierarchical pins, so the functional mode reads its base without the layout's.
# $(call flat_top_session,MODE_CORNER,OUTPUT,TOP SPEF)
flat_top_session = NETLISTS="$(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST)" DESIGN=lutx_top BLOCKS="$(FLAT_INSTANCES)" \
    SPEF="$(3) $(foreach instance,$(FLAT_INSTANCES),$(instance)=$(FLAT_SLICE_SPEF))" \
    SDC_FILE="$(FLAT_CONSTRAINTS)/lutx_top.$(subst func,func_base,$(word 1,$(subst _, ,$(1)))).sdc \
    $(FLAT_CONSTRAINTS)/lutx_top.flat.sdc" $(call flat_session,$(1),$(2))

$(FLAT)/%.summary.tsv: private THREADS := 3

$(FLAT)/flat_%.summary.tsv: $(FLAT_INPUTS)
	mkdir -p $(@D)
	$(call flat_top_session,$*,$(FLAT)/flat_$*,$(FLAT_TOP_SPEF))

$(FLAT)/alone_%.summary.tsv: $(FLAT_INPUTS)
	mkdir -p $(@D)
	NETLISTS=$(FLAT_SLICE_NETLIST) DESIGN=lutx_slice SPEF=$(FLAT_SLICE_SPEF) \
	    SDC_FILE=$(FLAT_CONSTRAINTS)/lutx_slice.$(word 1,$(subst _, ,$*)).sdc $(call flat_session,$*,$(FLAT)/alone_$*)

# $(call flat_table,COMMAND)
flat_table = $(PYTHON) scripts/port_table.py $(1) --budgets $(FLAT_BUDGETS) --instances $(FLAT_INSTANCES) \
    --max-unannotated-pct $(FLAT_MAX_UNANNOTATED_PCT)

flat-timing: $(foreach session,$(FLAT_SESSIONS),$(FLAT)/$(session).summary.tsv) scripts/port_table.py $(FLAT_BUDGETS)
	$(call flat_table,check) --sessions $(addprefix $(FLAT)/,$(FLAT_SESSIONS)) --table $(FLAT)/port_table.tsv \
	    --text $(FLAT)/port_table.txt --report $(FLAT)/flat_timing.txt

# self-test: capacitance on the top's net at one slice pin, and its port group must fail flat
$(FLAT)/planted/top.spef: $(FLAT_TOP_SPEF) $(FLAT_TOP_NETLIST) scripts/port_table.py
	$(PYTHON) scripts/port_table.py plant --pin $(FLAT_PLANT) --capacitance-pf $(FLAT_PLANT_PF) --spef $(FLAT_TOP_SPEF) \
	    --netlist $(FLAT_TOP_NETLIST) --out $@

$(FLAT)/planted/flat_func_SS.summary.tsv: $(FLAT)/planted/top.spef $(FLAT_INPUTS)
	$(call flat_top_session,func_SS,$(FLAT)/planted/flat_func_SS,$<)

flat-timing-self-test: $(foreach session,flat_func_SS alone_func_SS planted/flat_func_SS,$(FLAT)/$(session).summary.tsv) \
    scripts/port_table.py $(FLAT_BUDGETS)
	$(call flat_table,self-test) --modes func --corners SS --sessions $(FLAT)/flat_func_SS $(FLAT)/alone_func_SS \
	    --planted $(FLAT)/planted/flat_func_SS --pin $(FLAT_PLANT) --capacitance-pf $(FLAT_PLANT_PF) \
	    --report $(FLAT)/flat_timing_self_test.txt

# floorplan and scan targets of the placed levels, and one planted fault that must fail
FLOORPLAN_LEFS := $(filter-out $(TECH_LEF),$(LEF_FILES))
# The top's placement takes its routing layers from the routing settings that it sources.
floorplan_check = $(PYTHON) scripts/check_floorplan.py $(1) $(2) --lef $(FLOORPLAN_LEFS) $(3) --place-script flow/lutx_$(1)/place.tcl $(4)

.PHONY: floorplan-check floorplan-check-self-test flow-gate ci ci-function ci-layout
floorplan-check: $(SLICE)/place.def $(TOP)/place.def $(SLICE_LEF) scripts/check_floorplan.py $(TOP_ROUTE_SETTINGS)
	$(call floorplan_check,slice,$(SLICE)/place.def)
	$(call floorplan_check,top,$(TOP)/place.def,$(SLICE_LEF),$(TOP_ROUTE_SETTINGS))

floorplan-check-self-test: $(SLICE)/place.def scripts/check_floorplan.py
	sed 's/\(g_queue\\\[1\\\]\.u_ram\.u_macro fakeram7_64x256 + FIXED ( [0-9]* [0-9]* )\) N ;/\1 FN ;/' $(SLICE)/place.def \
	    > $(SLICE)/place_planted.def
	! $(call floorplan_check,slice,$(SLICE)/place_planted.def)

# negative slack and router violations, against the rows of signoff/pending; the summaries and
# reports come with the routed databases
flow-gate: $(SLICE)/final.odb $(TOP)/final.odb scripts/flow_gate.py signoff/pending
	$(PYTHON) scripts/flow_gate.py lutx_slice $(SLICE)/route_summary.txt --drc $(SLICE)/route_drc.rpt
	$(PYTHON) scripts/flow_gate.py lutx_top $(TOP)/eco_summary.txt --drc $(TOP)/eco_drc.rpt
	! $(PYTHON) scripts/flow_gate.py lutx_slice $(SLICE)/route_global_summary.txt --pending /dev/null > /dev/null

# supply feed points of the top under its bumps, for the drop analysis of sign-off
BUMP_PITCH_UM := 40
BUMP_PAD_UM := 16
bump_sources = $(PYTHON) scripts/bump_sources.py $(TOP)/final.def --pitch $(BUMP_PITCH_UM) --pad $(BUMP_PAD_UM) --output $(1)

.PHONY: bump-sources bump-sources-check freeze-snapshot freeze-check freeze-check-self-test
bump-sources: $(TOP)/final.def scripts/bump_sources.py
	$(call bump_sources,signoff/lutx_top.bumps.toml)

bump-sources-check: $(TOP)/final.def scripts/bump_sources.py
	$(call bump_sources,$(TOP)/bumps.toml)
	diff signoff/lutx_top.bumps.toml $(TOP)/bumps.toml

# outlines, pins and macro places held to the tables saved at RTL freeze
FREEZE_TABLES := freeze/lutx_slice.floorplan.tsv freeze/lutx_top.floorplan.tsv

freeze-snapshot: $(SLICE)/final.def $(TOP)/final.def scripts/freeze_snapshot.py
	mkdir -p freeze
	$(PYTHON) scripts/freeze_snapshot.py $(SLICE)/final.def --write freeze/lutx_slice.floorplan.tsv
	$(PYTHON) scripts/freeze_snapshot.py $(TOP)/final.def --write freeze/lutx_top.floorplan.tsv

freeze-check: $(SLICE)/final.def $(TOP)/final.def $(FREEZE_TABLES) scripts/freeze_snapshot.py
	$(PYTHON) scripts/freeze_snapshot.py $(SLICE)/final.def --against freeze/lutx_slice.floorplan.tsv
	$(PYTHON) scripts/freeze_snapshot.py $(TOP)/final.def --against freeze/lutx_top.floorplan.tsv

freeze-check-self-test: $(SLICE)/final.def $(FREEZE_TABLES) scripts/freeze_snapshot.py
	sed 's/^\(pin\trs_grant\tM[0-9]*\t\)[0-9.]*/\10.000/' freeze/lutx_slice.floorplan.tsv > $(SLICE)/floorplan_planted.tsv
	! cmp -s freeze/lutx_slice.floorplan.tsv $(SLICE)/floorplan_planted.tsv
	! $(PYTHON) scripts/freeze_snapshot.py $(SLICE)/final.def --against $(SLICE)/floorplan_planted.tsv > /dev/null

# Both proofs of a level run in its folder, and each may take the checker's whole memory budget,
# so the planted proof waits for the clean one.
$(SLICE_EQUIV)/planted_verdict.txt: | $(SLICE_EQUIV)/verdict.txt
$(TOP_EQUIV)/planted_verdict.txt: | $(TOP_EQUIV)/verdict.txt

# CI runs as one graph of make, so that stages and checks that do not depend on each other run side
# by side, and -k runs every check whose inputs could be built. The graph never runs two layout
# stages of one level at once.
CI_OUT := $(BUILD)/ci
CI_JOBS ?= 8

.PHONY: ci-top-function ci-slice-function ci-slice-early ci-top-early ci-slice-layout
ci:
	$(MAKE) --no-print-directory -k -j$(CI_JOBS) ci-function ci-layout signoff-summary-self-test

ci-function: ci-top-function ci-slice-function ci-top-eco2-function ci-slice-eco2-function

ci-layout: slice slice-route slice-gds slice-views top top-route top-gds \
    ci-slice-early ci-top-early ci-slice-layout \
    floorplan-check floorplan-check-self-test flow-gate freeze-check freeze-check-self-test bump-sources-check slice-chains \
    top-chains top-chains-self-test slice-equiv slice-equiv-self-test top-equiv top-equiv-self-test \
    eco1-slice-route eco1-flow-gate eco1-slice-equiv eco2-top-route eco2-flow-gate eco2-top-equiv

# The function runs read the layout of their level where there is one, so they start first and the
# stages that write what they read wait for them: the slice's route for the slice's run, and the
# slice's views, and with them the top's synthesis and layout, for the top's run. Each run keeps
# its exit status and is judged afterwards, so that a failing bench holds up no layout.
$(CI_OUT)/top_function.status: FORCE
	mkdir -p $(@D)
	$(SIGNOFF) run signoff/lutx_top.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	    --out $(CI_OUT)/top_function > $(CI_OUT)/top_function.log 2>&1; echo "exit $$?" > $@

$(CI_OUT)/slice_function.status: $(SLICE)/synth.v FORCE
	mkdir -p $(@D)
	$(SIGNOFF) run signoff/lutx_slice.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	    --out $(CI_OUT)/slice_function > $(CI_OUT)/slice_function.log 2>&1; echo "exit $$?" > $@

# the configurations of ECO 2, the release's, on the patched sources
$(CI_OUT)/top_eco2_function.status: $(ECO2_SRC)/applied.txt FORCE
	mkdir -p $(@D)
	$(SIGNOFF) run signoff/lutx_top-eco2.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	    --out $(CI_OUT)/top_eco2_function > $(CI_OUT)/top_eco2_function.log 2>&1; echo "exit $$?" > $@

$(CI_OUT)/slice_eco2_function.status: $(ECO2_SRC)/applied.txt FORCE
	mkdir -p $(@D)
	$(SIGNOFF) run signoff/lutx_slice-eco2.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	    --out $(CI_OUT)/slice_eco2_function > $(CI_OUT)/slice_eco2_function.log 2>&1; echo "exit $$?" > $@

ci-top-eco2-function ci-slice-eco2-function: ci-%-eco2-function: $(CI_OUT)/%_eco2_function.status
	@cat $(CI_OUT)/$*_eco2_function.log
	@grep -q -x 'exit 0' $<

ifneq ($(filter ci-function ci-top-function ci-slice-function,$(MAKECMDGOALS)),)
$(SLICE)/views.stamp: | $(CI_OUT)/top_function.status
$(SLICE)/route.stamp: | $(CI_OUT)/slice_function.status
endif

ci-top-function ci-slice-function: ci-%-function: $(CI_OUT)/%_function.status
	@cat $(CI_OUT)/$*_function.log
	@grep -q -x 'exit 0' $<

# constraints and taps of each placed level, and the layout checks of the routed slice
ci-slice-early: $(SLICE)/place.def
	$(SIGNOFF) run signoff/lutx_slice.toml --early $< -j $(THREADS) --out $(CI_OUT)/slice_early

ci-top-early: $(TOP)/place.def $(SLICE_LEF) $(SLICE_SLOW_LIB) $(SLICE_TYPICAL_LIB) $(SLICE_FAST_LIB)
	$(SIGNOFF) run signoff/lutx_top.toml --early $< -j $(THREADS) --out $(CI_OUT)/top_early

ci-slice-layout: $(SLICE)/final.def $(SLICE)/synth.v
	$(SIGNOFF) run signoff/lutx_slice.toml --only placement,macros,grid,routing -j $(THREADS) --out $(CI_OUT)/slice_layout
