# ECO 1 after release 1.2: the overflow-queue macros' clocks gated on the routed slice.
#
# The released RTL, bench and macro models stay as they are, so that make rebuilds release 1.2.
# The ECO's sources are a copy of them with the patches of eco/ applied in the order below.
ECO1 := $(BUILD)/eco1
ECO1_SRC := $(ECO1)/src
# A planted fault of eco/faults/ is applied last, in the sign-off's copies of the project only.
ECO1_FAULT ?=
ECO1_PATCHES := eco/ovq_gate.patch $(wildcard eco/ovq_gate_tb.patch) $(ECO1_FAULT)
ECO1_FROZEN := $(wildcard rtl/*.sv tb/*.sv models/*.v)

.PHONY: eco1-src
eco1-src: $(ECO1_SRC)/applied.txt

$(ECO1)/src.stamp: $(ECO1_FROZEN) $(ECO1_PATCHES) FORCE
	$(call stamp,patches=$(ECO1_PATCHES))

$(ECO1_SRC)/applied.txt: $(ECO1)/src.stamp
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r rtl tb models $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
	    patch -p1 --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch >> $(ECO1_SRC)/patch.log 2>&1 \
	        || { cat $(ECO1_SRC)/patch.log; exit 1; }; \
	    echo "$$patch" >> $@.new; done
	mv -f $@.new $@

# synthesis of the patched slice, the reference of the ECO's netlist
ECO1_SLICE := $(ECO1)/lutx_slice
ECO1_SLICE_RTL := $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(SLICE_RTL))
$(ECO1_SRC)/rtl/%.sv: $(ECO1_SRC)/applied.txt ;
$(ECO1_SRC)/tb/%.sv: $(ECO1_SRC)/applied.txt ;

.PHONY: eco1-slice-synth
eco1-slice-synth: $(ECO1_SLICE)/synth.v

$(ECO1_SLICE)/synth.stamp: $(ECO1_SLICE_RTL) $(SLICE_SDC_PARTS) $(SYNTH_SCRIPT) $(SLOW_LIBS) $(LEF_FILES) FORCE
	$(call stamp,$(SYNTH_VERSION) effort=$(SYNTH_EFFORT) dont_use=$(DONT_USE))

$(ECO1_SLICE)/synth.v: export DESIGN := lutx_slice
$(ECO1_SLICE)/synth.v: export OUT_DIR := $(ECO1_SLICE)
$(ECO1_SLICE)/synth.v: export RTL_FILES := $(ECO1_SLICE_RTL)
$(ECO1_SLICE)/synth.v: export SDC_FILE := $(SLICE_SDC)
$(ECO1_SLICE)/synth.v: export DONT_USE := $(DONT_USE)
$(ECO1_SLICE)/synth.v: export SYNTH_EFFORT := $(SYNTH_EFFORT)
$(ECO1_SLICE)/synth.v: $(ECO1_SLICE)/synth.stamp
	$(call SYNTH_RUN,$(ECO1_SLICE)/synth) || { tail -20 $(ECO1_SLICE)/synth.log; exit 1; }

# the ECO on the routed slice of release 1.2
.PHONY: eco1-slice-route
eco1-slice-route: $(ECO1_SLICE)/final.odb

$(ECO1_SLICE)/eco.stamp: $(SLICE)/final.odb $(SLICE)/route.spef $(CLOSING_FLOW) $(LAYOUT_TOOL) $(SLICE_FLOW)/eco1.tcl \
    $(SLICE_SDC_PARTS) $(FAST_LIBS) FORCE
	$(call stamp,$(PNR_VERSION) dont_use=$(PNR_DONT_USE))

$(ECO1_SLICE)/final.odb $(ECO1_SLICE)/final.def $(ECO1_SLICE)/final.v $(ECO1_SLICE)/final.spef &: $(ECO1_SLICE)/eco.stamp
	INPUT_DB=$(SLICE)/final.odb INPUT_SPEF=$(SLICE)/route.spef OUTPUT_DB=$(ECO1_SLICE)/final.odb \
	    SDC_FILE=$(SLICE_SDC) SHIFT_SDC_FILE=constraints/lutx_slice.shift.sdc DONT_USE="$(PNR_DONT_USE)" STAGE_DIR=$(ECO1_SLICE) \
	    $(call PNR_RUN,$(SLICE_FLOW)/eco1.tcl,$(ECO1_SLICE)/eco.log)
	@cat $(ECO1_SLICE)/eco1_summary.txt

# layout, netlist and views of the ECO slice
.PHONY: eco1-slice-gds eco1-slice-views eco1-top-gds eco1
ECO1_SLICE_VIEWS := $(ECO1_SLICE)/views/lutx_slice.lef $(foreach corner,ss tt ff,$(ECO1_SLICE)/views/lutx_slice_$(corner).lib)
eco1-slice-gds: $(ECO1_SLICE)/final.gds
eco1-slice-views: $(ECO1_SLICE_VIEWS)
eco1-top-gds: $(ECO1)/lutx_top/final.gds $(ECO1)/lutx_top/final.def
eco1: eco1-src eco1-slice-synth eco1-slice-route eco1-slice-gds eco1-slice-views eco1-top-gds eco1-top-views

$(ECO1_SLICE)/gds.stamp: $(ECO1_SLICE)/final.def flow/common/gds.py $(LEF_FILES) $(SLICE_GDS_CELLS) FORCE
	$(call stamp,$(shell $(KLAYOUT) -v 2>/dev/null))

$(ECO1_SLICE)/final.gds: $(ECO1_SLICE)/gds.stamp
	$(KLAYOUT) -zz -r flow/common/gds.py -rd def_file=$(ECO1_SLICE)/final.def -rd out_file=$@ \
	    -rd lef_files="$(LEF_FILES)" -rd gds_files="$(SLICE_GDS_CELLS)" -rd allow_empty=fakeram7_64x256 \
	    -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt > $(ECO1_SLICE)/gds.log 2>&1 || { tail -20 $(ECO1_SLICE)/gds.log; exit 1; }

$(ECO1_SLICE)/views.stamp: $(ECO1_SLICE)/final.odb $(SLICE_FLOW)/views.tcl flow/common/abstract.tcl $(SLICE_SDC_PARTS) \
    $(SLOW_LIBS) $(FAST_LIBS) $(TYPICAL_LIBS) FORCE
	$(call stamp,$(PNR_VERSION))

# The ECO keeps the slice's pins and blockages, so its abstract must equal the released one.
$(ECO1_SLICE)/views/lutx_slice.lef: $(ECO1_SLICE)/views.stamp $(SLICE)/views/lutx_slice.lef
	mkdir -p $(@D)
	INPUT_DB=$(ECO1_SLICE)/final.odb LEF_OUT=$@ $(call PNR_RUN,flow/common/abstract.tcl,$(ECO1_SLICE)/views_lef.log)
	cmp $@ $(SLICE)/views/lutx_slice.lef || { echo "the ECO slice's abstract differs from release 1.2's"; exit 1; }

$(ECO1_SLICE)/views/lutx_slice_ss.lib: VIEW_LIBS = $(SLOW_LIBS)
$(ECO1_SLICE)/views/lutx_slice_tt.lib: VIEW_LIBS = $(TYPICAL_LIBS)
$(ECO1_SLICE)/views/lutx_slice_ff.lib: VIEW_LIBS = $(FAST_LIBS)
$(ECO1_SLICE)/views/lutx_slice_%.lib: $(ECO1_SLICE)/views.stamp
	mkdir -p $(@D)
	INPUT_DB=$(ECO1_SLICE)/final.odb VIEW_LIBS="$(VIEW_LIBS)" VIEW_CORNER=$* VIEW_OUT=$@ SDC_FILE=$(SLICE_SDC) \
	    $(call PNR_RUN,$(SLICE_FLOW)/views.tcl,$(ECO1_SLICE)/views_$*.log)

# the top of release 1.2 with the ECO slice's layout; its DEF is the released one, copied so that
# sign-off's [frozen] table can hold it to the release database
ECO1_TOP := $(ECO1)/lutx_top

$(ECO1_TOP)/final.def: $(TOP)/final.def
	mkdir -p $(@D)
	cp $< $@
ECO1_TOP_GDS_FILES := $(SLICE_GDS_CELLS) $(ECO1_SLICE)/final.gds

$(ECO1_TOP)/gds.stamp: $(TOP)/final.def flow/common/gds.py $(TOP_LEFS) $(ECO1_TOP_GDS_FILES) FORCE
	$(call stamp,$(shell $(KLAYOUT) -v 2>/dev/null))

$(ECO1_TOP)/final.gds: $(ECO1_TOP)/gds.stamp
	$(KLAYOUT) -zz -r flow/common/gds.py -rd def_file=$(TOP)/final.def -rd out_file=$@ \
	    -rd lef_files="$(TOP_LEFS)" -rd gds_files="$(ECO1_TOP_GDS_FILES)" -rd allow_empty="fakeram7_64x256|fakeregfile_64x64" \
	    -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt > $(ECO1_TOP)/gds.log 2>&1 || { tail -20 $(ECO1_TOP)/gds.log; exit 1; }

# the ECO's final netlist against the patched RTL, and the same proof on a planted fault; the
# patched RTL is named for the proof alone, so that the released slice's stages keep their sources
.PHONY: eco1-slice-equiv eco1-slice-equiv-self-test eco1-flow-gate
ECO1_EQUIV := SLICE_EQUIV=$(ECO1_SLICE)/equiv SLICE_EQUIV_DB=$(ECO1_SLICE)/final.odb SLICE_EQUIV_RTL="$(ECO1_SLICE_RTL)" \
    SLICE_EQUIV_HINTS=$(ECO1_SLICE)/synth_stages

eco1-slice-equiv: $(ECO1_SLICE)/final.odb $(ECO1_SLICE)/synth.v
	$(MAKE) --no-print-directory slice-equiv $(ECO1_EQUIV)

eco1-slice-equiv-self-test: $(ECO1_SLICE)/final.odb $(ECO1_SLICE)/synth.v
	$(MAKE) --no-print-directory slice-equiv-self-test $(ECO1_EQUIV)

# negative slack or router markers of the ECO stage that signoff/pending does not list
eco1-flow-gate: $(ECO1_SLICE)/final.odb scripts/flow_gate.py signoff/pending
	$(PYTHON) scripts/flow_gate.py lutx_slice-eco1 $(ECO1_SLICE)/eco1_summary.txt --drc $(ECO1_SLICE)/eco1_drc.rpt

# timing views of the top with the ECO slice, each corner in a session of its own; the top's
# abstract is that of release 1.2
.PHONY: eco1-top-views
eco1-top-views: $(foreach corner,ss tt ff,$(ECO1_TOP)/views/lutx_top_$(corner).lib)

$(ECO1_TOP)/views.stamp: $(TOP)/final.odb $(TOP_FLOW)/views.tcl $(TOP_SDC_PARTS) $(SLOW_LIBS) $(FAST_LIBS) $(TYPICAL_LIBS) \
    $(ECO1_SLICE_VIEWS) FORCE
	$(call stamp,$(PNR_VERSION))

$(ECO1_TOP)/views/lutx_top_ss.lib: VIEW_LIBS = $(SLOW_LIBS) $(ECO1_SLICE)/views/lutx_slice_ss.lib
$(ECO1_TOP)/views/lutx_top_tt.lib: VIEW_LIBS = $(TYPICAL_LIBS) $(ECO1_SLICE)/views/lutx_slice_tt.lib
$(ECO1_TOP)/views/lutx_top_ff.lib: VIEW_LIBS = $(FAST_LIBS) $(ECO1_SLICE)/views/lutx_slice_ff.lib
$(ECO1_TOP)/views/lutx_top_%.lib: $(ECO1_TOP)/views.stamp
	mkdir -p $(@D)
	INPUT_DB=$(TOP)/final.odb VIEW_LIBS="$(VIEW_LIBS)" VIEW_CORNER=$* VIEW_OUT=$@ SDC_FILE=$(TOP_SDC) \
	    $(call PNR_RUN,$(TOP_FLOW)/views.tcl,$(ECO1_TOP)/views_$*.log)
