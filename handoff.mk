# views for chip integration, from the layouts of release 1.3: the slice of ECO 1, and the top of
# ECO 2 with that slice's layout and views
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_SLICE_DB := $(ECO1_SLICE)/final.odb
HANDOFF_SLICE_SPEF := $(ECO1_SLICE)/final.spef
HANDOFF_SLICE_VIEWS := $(ECO1_SLICE)/views
HANDOFF_TOP_LIBS := $(SLOW_LIBS) $(HANDOFF_SLICE_VIEWS)/lutx_slice_ss.lib
HANDOFF_CLOCK_NETLISTS := $(ECO2_TOP)/final.v $(ECO1_SLICE)/final.v
HANDOFF_CLOCK_SPEF := $(ECO2_TOP)/final.spef $(foreach slice,0 1 2 3,u_slice_$(slice)=$(HANDOFF_SLICE_SPEF))

.PHONY: handoff pin-tables pin-table-self-test

# The slice's route stage writes its SPEF beside the database without naming it as a target, so
# a clean checkout gets it through the database.
$(SLICE)/route.spef: $(SLICE)/final.odb
	test -f $@ || { echo "$@ is missing, though the route stage that writes it is up to date"; exit 1; }

# constraints of each mode, written out on the routed level
# $(call handoff_sdc,DATABASE,SPEF,LIBRARIES,SDC,OUTPUT)
handoff_sdc = INPUT_DB=$(1) SPEF=$(2) LIBS="$(3)" SDC_FILE=$(4) SDC_OUT=$(5) \
    $(call PNR_RUN,scripts/handoff_sdc.tcl,$(5:.sdc=.log))

$(HANDOFF_WORK)/lutx_slice.%.sdc: $(HANDOFF_SLICE_DB) $(HANDOFF_SLICE_SPEF) $(SLICE_SDC_PARTS) $(wildcard constraints/eco2/*.sdc) \
    $(SLOW_LIBS) scripts/handoff_sdc.tcl
	mkdir -p $(@D)
	$(call handoff_sdc,$(HANDOFF_SLICE_DB),$(HANDOFF_SLICE_SPEF),$(SLOW_LIBS),constraints/eco2/lutx_slice.$*.sdc,$@)

$(HANDOFF_WORK)/lutx_top.%.sdc: $(ECO2_TOP)/final.odb $(ECO2_TOP)/final.spef $(ECO2_TOP_SDC_PARTS) $(HANDOFF_TOP_LIBS) \
    scripts/handoff_sdc.tcl
	mkdir -p $(@D)
	$(call handoff_sdc,$(ECO2_TOP)/final.odb,$(ECO2_TOP)/final.spef,$(HANDOFF_TOP_LIBS),constraints/eco2/lutx_top.$*.sdc,$@)

# port budgets of each level, a row for each port, mode and clock
$(HANDOFF_WORK)/lutx_slice.budgets.tsv: $(HANDOFF_SLICE_VIEWS)/lutx_slice.lef $(HANDOFF_WORK)/lutx_slice.func.sdc \
    $(HANDOFF_WORK)/lutx_slice.shift.sdc scripts/budget_table.py
	$(PYTHON) scripts/budget_table.py --lef $< --mode func=$(word 2,$^) --mode shift=$(word 3,$^) --out $@

$(HANDOFF_WORK)/lutx_top.budgets.tsv: $(ECO2_TOP)/views/lutx_top.lef $(HANDOFF_WORK)/lutx_top.func.sdc \
    $(HANDOFF_WORK)/lutx_top.shift.sdc scripts/budget_table.py
	$(PYTHON) scripts/budget_table.py --lef $< --mode func=$(word 2,$^) --mode shift=$(word 3,$^) --out $@

# signal pins of each routed level, held to the freeze table
$(HANDOFF_WORK)/lutx_slice.pins.tsv: $(ECO1_SLICE)/final.def
$(HANDOFF_WORK)/lutx_top.pins.tsv: $(ECO2_TOP)/final.def
$(HANDOFF_WORK)/%.pins.tsv: freeze/%.floorplan.tsv scripts/pin_table.py
	mkdir -p $(@D)
	$(PYTHON) scripts/pin_table.py $(filter %.def,$^) --freeze $< --out $@

pin-tables: $(HANDOFF_WORK)/lutx_slice.pins.tsv $(HANDOFF_WORK)/lutx_top.pins.tsv

# self-test: rs_grant of the slice moved one M5 track east in a copy of the DEF must fail
PIN_PLANT := $(HANDOFF_WORK)/planted

pin-table-self-test: $(SLICE)/final.def freeze/lutx_slice.floorplan.tsv scripts/pin_table.py
	mkdir -p $(PIN_PLANT)
	awk '/^    - rs_grant \+ NET/ { moved = 1 } moved && /\+ FIXED/ { sub(/\( [0-9]+ /, "( " ($$4 + 48) " "); moved = 0 } { print }' \
	    $< > $(PIN_PLANT)/lutx_slice.def
	! cmp -s $< $(PIN_PLANT)/lutx_slice.def
	if $(PYTHON) scripts/pin_table.py $(PIN_PLANT)/lutx_slice.def --freeze freeze/lutx_slice.floorplan.tsv \
	    --out $(PIN_PLANT)/lutx_slice.pins.tsv > $(PIN_PLANT)/pin_table.txt 2>&1; then \
	    echo "pin table self-test: FAIL, the moved pin passed"; exit 1; fi
	cat $(PIN_PLANT)/pin_table.txt
	grep -q '^  rs_grant: routed M5 39.612 194.250, frozen M5 39.564 194.250$$' $(PIN_PLANT)/pin_table.txt
	@echo "pin table self-test: PASS, the moved rs_grant fails the check"

# The clock band of the flat top is an open item, so a report that misses its band alone is
# taken while signoff/pending lists it. A report without its table still fails.
$(HANDOFF_WORK)/lutx_top.clock_ss.txt: CLOCK_LIBS = $(SLOW_LIBS)
$(HANDOFF_WORK)/lutx_top.clock_ff.txt: CLOCK_LIBS = $(FAST_LIBS)
$(HANDOFF_WORK)/lutx_top.clock_%.txt: $(HANDOFF_CLOCK_NETLISTS) $(ECO2_TOP)/final.spef $(HANDOFF_SLICE_SPEF) scripts/clock_report.tcl signoff/pending
	mkdir -p $(@D)
	( NETLISTS="$(HANDOFF_CLOCK_NETLISTS)" DESIGN=lutx_top SPEF="$(HANDOFF_CLOCK_SPEF)" LIBS="$(CLOCK_LIBS)" CORNER=$* SDC_FILE=$(TOP_SDC) \
	    REPORT=$@ $(call PNR_RUN,scripts/clock_report.tcl,$(@:.txt=.log)) ) \
	    || { grep -q 'lie outside the band' $@ && grep -q '^flat_clock_band ' signoff/pending; }

# workload figures and latency from the sign-off's bench check on the RTL, in a folder of its own
HANDOFF_BENCH := $(HANDOFF_WORK)/bench
BENCH_INPUTS := $(ECO2_SRC)/applied.txt $(wildcard tests/cases/* models/*.v) designs/lutx_top-eco2.json \
    signoff/lutx_top-eco2.toml signoff/lutx_top.common.toml signoff/lutx_top.limits.toml signoff/lutx_top.bumps.toml

$(HANDOFF_BENCH)/report.json: $(BENCH_INPUTS)
	$(SIGNOFF) run signoff/lutx_top-eco2.toml --only bench --out $(HANDOFF_BENCH)

# source=name pairs for each level's folder
HANDOFF_TOP := $(ECO2_TOP)/final.gds=lutx_top.gds $(ECO2_TOP)/final.def=lutx_top.def $(ECO2_TOP)/views/lutx_top.lef=lutx_top.lef \
    $(foreach corner,ss tt ff,$(ECO2_TOP)/views/lutx_top_$(corner).lib=lutx_top_$(corner).lib) \
    $(ECO2_TOP)/final.v=lutx_top.v $(ECO2_TOP)/final.spef=lutx_top.spef \
    $(foreach name,func.sdc shift.sdc pins.tsv budgets.tsv clock_ss.txt clock_ff.txt,$(HANDOFF_WORK)/lutx_top.$(name)=lutx_top.$(name)) \
    $(TOP)/chains.tsv=lutx_top.chains.tsv freeze/lutx_top.floorplan.tsv=lutx_top.floorplan.tsv \
    signoff/lutx_top.bumps.toml=lutx_top.bumps.toml
HANDOFF_SLICE := $(ECO1_SLICE)/final.gds=lutx_slice.gds $(ECO1_SLICE)/final.def=lutx_slice.def \
    $(HANDOFF_SLICE_VIEWS)/lutx_slice.lef=lutx_slice.lef \
    $(foreach corner,ss tt ff,$(HANDOFF_SLICE_VIEWS)/lutx_slice_$(corner).lib=lutx_slice_$(corner).lib) \
    $(ECO1_SLICE)/final.v=lutx_slice.v $(HANDOFF_SLICE_SPEF)=lutx_slice.spef \
    $(foreach name,func.sdc shift.sdc pins.tsv budgets.tsv,$(HANDOFF_WORK)/lutx_slice.$(name)=lutx_slice.$(name)) \
    $(SLICE)/chains.tsv=lutx_slice.chains.tsv freeze/lutx_slice.floorplan.tsv=lutx_slice.floorplan.tsv
HANDOFF_DOCS := doc/integration.rst=integration.rst doc/budgets.rst=budgets.rst
handoff_sources = $(foreach pair,$(1),$(firstword $(subst =, ,$(pair))))

handoff: $(call handoff_sources,$(HANDOFF_TOP) $(HANDOFF_SLICE) $(HANDOFF_DOCS)) $(HANDOFF_BENCH)/report.json \
    signoff/pending scripts/handoff_note.py pin-table-self-test
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/lutx_top $(HANDOFF)/lutx_slice
	for pair in $(HANDOFF_TOP); do cp $${pair%%=*} $(HANDOFF)/lutx_top/$${pair#*=}; done
	for pair in $(HANDOFF_SLICE); do cp $${pair%%=*} $(HANDOFF)/lutx_slice/$${pair#*=}; done
	for pair in $(HANDOFF_DOCS); do cp $${pair%%=*} $(HANDOFF)/$${pair#*=}; done
	$(PYTHON) scripts/handoff_note.py $(HANDOFF) --bench $(HANDOFF_BENCH) --pending signoff/pending \
	    --clock-reports $(HANDOFF_WORK)/lutx_top.clock_ss.txt $(HANDOFF_WORK)/lutx_top.clock_ff.txt \
	    --pin-tables $(HANDOFF_WORK)/lutx_top.pins.tsv $(HANDOFF_WORK)/lutx_slice.pins.tsv --pin-self-test $(PIN_PLANT)/pin_table.txt
