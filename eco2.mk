# ECO 2 after ECO 1: the readies at reset entry and the ring reset into the slices.
#
# The ECO's sources are a copy of the frozen RTL, bench and macro models with the patches of
# ECO 1 and then those of ECO 2 applied in the order below. Only the top's RTL changes here.
ECO2 := $(BUILD)/eco2
ECO2_SRC := $(ECO2)/src
# A planted fault of eco/faults/ is applied last, in the sign-off's copies of the project only.
ECO2_FAULT ?=
ECO2_PATCHES := eco/ovq_gate.patch eco/ovq_gate_tb.patch $(wildcard eco/ready_reset.patch eco/ready_reset_tb.patch) $(ECO2_FAULT)

.PHONY: eco2-src
eco2-src: $(ECO2_SRC)/applied.txt

$(ECO2)/src.stamp: $(ECO1_FROZEN) $(ECO2_PATCHES) FORCE
	$(call stamp,patches=$(ECO2_PATCHES))

$(ECO2_SRC)/applied.txt: $(ECO2)/src.stamp
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	cp -r rtl tb models $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do \
	    patch -p1 --no-backup-if-mismatch -d $(ECO2_SRC) < $$patch >> $(ECO2_SRC)/patch.log 2>&1 \
	        || { cat $(ECO2_SRC)/patch.log; exit 1; }; \
	    echo "$$patch" >> $@.new; done
	mv -f $@.new $@
$(ECO2_SRC)/rtl/%.sv: $(ECO2_SRC)/applied.txt ;
$(ECO2_SRC)/tb/%.sv: $(ECO2_SRC)/applied.txt ;


# the slice is that of ECO 1; its timing views do not depend on the ring reset's budget, so the
# top reads them as they are
ECO2_SLICE_LIBS_ss := $(ECO1_SLICE)/views/lutx_slice_ss.lib
ECO2_SLICE_LIBS_tt := $(ECO1_SLICE)/views/lutx_slice_tt.lib
ECO2_SLICE_LIBS_ff := $(ECO1_SLICE)/views/lutx_slice_ff.lib
ECO2_TOP_SDC := constraints/eco2/lutx_top.func.sdc
ECO2_TOP_SDC_PARTS := $(TOP_SDC_PARTS) $(wildcard constraints/eco2/lutx_top.*.sdc)

# synthesis of the patched top, the reference of the ECO's netlist
ECO2_TOP := $(ECO2)/lutx_top
ECO2_TOP_RTL := $(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(TOP_RTL))

.PHONY: eco2-top-synth eco2-top-route eco2-top-gds eco2-top-views eco2
eco2-top-synth: $(ECO2_TOP)/synth.v

$(ECO2_TOP)/synth.stamp: $(ECO2_TOP_RTL) $(TOP_SYNTH_SDC_PARTS) $(SYNTH_SCRIPT) $(TOP_LIBS) $(TOP_LEFS) FORCE
	$(call stamp,$(SYNTH_VERSION) effort=$(SYNTH_EFFORT) dont_use=$(DONT_USE))

$(ECO2_TOP)/synth.v: export DESIGN := lutx_top
$(ECO2_TOP)/synth.v: export OUT_DIR := $(ECO2_TOP)
$(ECO2_TOP)/synth.v: export RTL_FILES := $(ECO2_TOP_RTL)
$(ECO2_TOP)/synth.v: export BLACKBOXES := lutx_slice
$(ECO2_TOP)/synth.v: export SDC_FILE := $(TOP_SYNTH_SDC)
$(ECO2_TOP)/synth.v: export DONT_USE := $(DONT_USE)
$(ECO2_TOP)/synth.v: export SYNTH_EFFORT := $(SYNTH_EFFORT)
$(ECO2_TOP)/synth.v: export SLOW_LIBS := $(TOP_LIBS)
$(ECO2_TOP)/synth.v: export LEF_FILES := $(TOP_LEFS)
$(ECO2_TOP)/synth.v: $(ECO2_TOP)/synth.stamp
	$(call SYNTH_RUN,$(ECO2_TOP)/synth) || { tail -20 $(ECO2_TOP)/synth.log; exit 1; }

# the ECO on the routed top of release 1.2, timed with the slices of ECO 1
eco2-top-route: $(ECO2_TOP)/final.odb

$(ECO2_TOP)/eco.stamp: $(TOP)/final.odb $(TOP)/final.spef $(TOP)/chains.tsv $(TOP_CLOSING_FLOW) $(TOP_FLOW)/eco2.tcl \
    $(TOP_ROUTE_SETTINGS) $(TOP_FLOW)/chains.tcl $(ECO2_TOP_SDC_PARTS) $(FAST_LIBS) \
    $(ECO2_SLICE_LIBS_ss) $(ECO2_SLICE_LIBS_ff) FORCE
	$(call stamp,$(PNR_VERSION) dont_use=$(PNR_DONT_USE))

$(ECO2_TOP)/final.odb $(ECO2_TOP)/final.def $(ECO2_TOP)/final.v $(ECO2_TOP)/final.spef &: $(ECO2_TOP)/eco.stamp
	INPUT_DB=$(TOP)/final.odb INPUT_SPEF=$(TOP)/final.spef OUTPUT_DB=$(ECO2_TOP)/final.odb CHAINS=$(TOP)/chains.tsv \
	    SDC_FILE=$(ECO2_TOP_SDC) SHIFT_SDC_FILE=constraints/eco2/lutx_top.shift.sdc DONT_USE="$(PNR_DONT_USE)" \
	    SLOW_LIBS="$(SLOW_LIBS) $(ECO2_SLICE_LIBS_ss)" FAST_LIBS="$(FAST_LIBS) $(ECO2_SLICE_LIBS_ff)" \
	    LEF_FILES="$(TOP_LEFS)" STAGE_DIR=$(ECO2_TOP) \
	    $(call PNR_RUN,$(TOP_FLOW)/eco2.tcl,$(ECO2_TOP)/eco.log)
	@cat $(ECO2_TOP)/eco2_summary.txt

# layout with the ECO slice's layout and the kit's cells
ECO2_TOP_GDS_FILES := $(SLICE_GDS_CELLS) $(ECO1_SLICE)/final.gds
eco2-top-gds: $(ECO2_TOP)/final.gds

$(ECO2_TOP)/gds.stamp: $(ECO2_TOP)/final.def flow/common/gds.py $(TOP_LEFS) $(ECO2_TOP_GDS_FILES) FORCE
	$(call stamp,$(shell $(KLAYOUT) -v 2>/dev/null))

$(ECO2_TOP)/final.gds: $(ECO2_TOP)/gds.stamp
	$(KLAYOUT) -zz -r flow/common/gds.py -rd def_file=$(ECO2_TOP)/final.def -rd out_file=$@ \
	    -rd lef_files="$(TOP_LEFS)" -rd gds_files="$(ECO2_TOP_GDS_FILES)" -rd allow_empty="fakeram7_64x256|fakeregfile_64x64" \
	    -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt > $(ECO2_TOP)/gds.log 2>&1 || { tail -20 $(ECO2_TOP)/gds.log; exit 1; }

# abstract and timing views of the ECO's top for the chip, each corner in a session of its own
eco2-top-views: $(ECO2_TOP)/views/lutx_top.lef $(foreach corner,ss tt ff,$(ECO2_TOP)/views/lutx_top_$(corner).lib)

$(ECO2_TOP)/views.stamp: $(ECO2_TOP)/final.odb $(TOP_FLOW)/views.tcl flow/common/abstract.tcl $(ECO2_TOP_SDC_PARTS) \
    $(SLOW_LIBS) $(FAST_LIBS) $(TYPICAL_LIBS) $(ECO2_SLICE_LIBS_ss) $(ECO2_SLICE_LIBS_tt) $(ECO2_SLICE_LIBS_ff) FORCE
	$(call stamp,$(PNR_VERSION))

# the ECO keeps the top's pins and blockages, so its abstract must equal the released one
$(ECO2_TOP)/views/lutx_top.lef: $(ECO2_TOP)/views.stamp $(TOP)/views/lutx_top.lef
	mkdir -p $(@D)
	INPUT_DB=$(ECO2_TOP)/final.odb LEF_OUT=$@ SLOW_LIBS="$(SLOW_LIBS) $(ECO2_SLICE_LIBS_ss)" \
	    $(call PNR_RUN,flow/common/abstract.tcl,$(ECO2_TOP)/views_lef.log)
	cmp $@ $(TOP)/views/lutx_top.lef || { echo "the ECO top's abstract differs from release 1.2's"; exit 1; }

$(ECO2_TOP)/views/lutx_top_ss.lib: VIEW_LIBS = $(SLOW_LIBS) $(ECO2_SLICE_LIBS_ss)
$(ECO2_TOP)/views/lutx_top_tt.lib: VIEW_LIBS = $(TYPICAL_LIBS) $(ECO2_SLICE_LIBS_tt)
$(ECO2_TOP)/views/lutx_top_ff.lib: VIEW_LIBS = $(FAST_LIBS) $(ECO2_SLICE_LIBS_ff)
$(ECO2_TOP)/views/lutx_top_%.lib: $(ECO2_TOP)/views.stamp
	mkdir -p $(@D)
	INPUT_DB=$(ECO2_TOP)/final.odb VIEW_LIBS="$(VIEW_LIBS)" VIEW_CORNER=$* VIEW_OUT=$@ SDC_FILE=$(ECO2_TOP_SDC) \
	    $(call PNR_RUN,$(TOP_FLOW)/views.tcl,$(ECO2_TOP)/views_$*.log)

eco2: eco2-src eco1-src eco1-slice-synth eco1-slice-route eco1-slice-gds eco1-slice-views eco2-top-synth eco2-top-route eco2-top-gds eco2-top-views

# the ECO's final netlist against the patched RTL; the slices are boxes, proved by ECO 1's proof
.PHONY: eco2-top-equiv eco2-top-equiv-self-test eco2-flow-gate
ECO2_EQUIV := TOP_EQUIV=$(ECO2_TOP)/equiv TOP_EQUIV_DB=$(ECO2_TOP)/final.odb \
    TOP_EQUIV_RTL="$(ECO2_TOP_RTL) $(ECO2_SRC)/rtl/lutx_slice.sv" $(ECO1_EQUIV)

eco2-top-equiv: $(ECO2_TOP)/final.odb $(ECO2_SRC)/applied.txt eco1-slice-equiv
	$(MAKE) --no-print-directory top-equiv $(ECO2_EQUIV)

eco2-top-equiv-self-test: $(ECO2_TOP)/final.odb $(ECO2_SRC)/applied.txt | eco2-top-equiv
	$(MAKE) --no-print-directory top-equiv-self-test $(ECO2_EQUIV)

# negative slack or router markers of the ECO stage that signoff/pending does not list
eco2-flow-gate: $(ECO2_TOP)/final.odb scripts/flow_gate.py signoff/pending
	$(PYTHON) scripts/flow_gate.py lutx_top-eco2 $(ECO2_TOP)/eco2_summary.txt --drc $(ECO2_TOP)/eco2_drc.rpt
