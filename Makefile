THREADS ?= 6
BUILD := build
PYTHON ?= python3
OPENROAD ?= openroad
SIGNOFF ?= signoff
SIGNOFF_HOME ?= /opt/signoff

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: all FORCE slice slice-synth slice-floorplan slice-scan slice-place slice-lef slice-picture slice-early slice-counts
all: slice

# kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LOGIC_VTS := LVT SLVT RVT

# $(call kit_libs,CORNER): logic of every threshold, then the lvt flops and clock gates
kit_libs = $(foreach vt,$(LOGIC_VTS), \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz) \
    $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_$(1)_nldm_220123.lib

MACRO_LIBS := $(LIB_DIR)/fakeram7_64x256.lib $(LIB_DIR)/fakeregfile_64x64.lib
SLOW_LIBS := $(call kit_libs,SS) $(MACRO_LIBS)

TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
LEF_FILES := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# Small and fractional cells crowd the pins of the lower layers, so they stay out as in the
# platform. DFFHQx4 has no scan twin, and scan flops are put in after the floorplan.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASRHQN* DHL* DLL* ICG* SDF*
PNR_DONT_USE := $(filter-out SDF*,$(DONT_USE)) DFFHQN*

export PLATFORM_DIR SLOW_LIBS LEF_FILES THREADS SIGNOFF_HOME

# Content stamps. A stage depends on its stamp alone, and the stamp is rewritten only when the
# hashes of its inputs or its settings change, so files laid anew with the same content redo
# nothing.
define stamp
	$(shell mkdir -p $(@D))$(file >$@.settings,$(1))
	@sha256sum $(filter-out FORCE,$^) $@.settings > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stamp: $@ changed"; fi
endef
FORCE:

SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)
PNR_VERSION := $(shell $(PNR) -version 2>/dev/null)

# slice
SLICE := $(BUILD)/lutx_slice
design_files = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')
SLICE_RTL ?= $(call design_files,lutx_slice)
SLICE_SDC := constraints/lutx_slice.func.sdc
SLICE_SDC_PARTS := constraints/lutx_slice.common.sdc $(SLICE_SDC) constraints/lutx_slice.shift.sdc
SLICE_FLOW := flow/lutx_slice
COMMON_FLOW := flow/common/reports.tcl flow/common/pins.tcl
SYNTH_EFFORT ?= medium

slice: $(SLICE)/synth_counts.txt $(SLICE)/place.odb $(SLICE)/lutx_slice.lef $(SLICE)/place.png
slice-synth: $(SLICE)/synth.v $(SLICE)/synth_counts.txt
slice-floorplan: $(SLICE)/floorplan.odb
slice-scan: $(SLICE)/scan.odb
slice-place: $(SLICE)/place.odb
slice-lef: $(SLICE)/lutx_slice.lef
slice-picture: $(SLICE)/place.png

$(SLICE)/synth.stamp: $(SLICE_RTL) $(SLICE_SDC_PARTS) $(SYNTH_SCRIPT) $(SLOW_LIBS) $(LEF_FILES) FORCE
	$(call stamp,$(SYNTH_VERSION) effort=$(SYNTH_EFFORT) dont_use=$(DONT_USE))

$(SLICE)/synth.v: export DESIGN := lutx_slice
$(SLICE)/synth.v: export OUT_DIR := $(SLICE)
$(SLICE)/synth.v: export RTL_FILES := $(SLICE_RTL)
$(SLICE)/synth.v: export SDC_FILE := $(SLICE_SDC)
$(SLICE)/synth.v: export DONT_USE := $(DONT_USE)
$(SLICE)/synth.v: export SYNTH_EFFORT := $(SYNTH_EFFORT)
$(SLICE)/synth.v: $(SLICE)/synth.stamp
	$(call SYNTH_RUN,$(SLICE)/synth) || { tail -20 $(SLICE)/synth.log; exit 1; }

# cell counts by kind and threshold, and the outline that they give
$(SLICE)/synth_counts.txt: $(SLICE)/synth.v scripts/cell_counts.py
	$(PYTHON) scripts/cell_counts.py $(SLICE)/synth_cells.txt --liberty $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	    --lef $(MACRO_LEFS) > $@

# layout stages share these settings
$(SLICE)/%.odb: export SDC_FILE := $(SLICE_SDC)
$(SLICE)/%.odb: export DONT_USE := $(PNR_DONT_USE)
$(SLICE)/%.odb: export STAGE_DIR := $(SLICE)

$(SLICE)/floorplan.stamp: $(SLICE)/synth.v $(COMMON_FLOW) $(SLICE_FLOW)/setup.tcl $(SLICE_FLOW)/floorplan.tcl \
    $(SLICE_FLOW)/pins.tcl $(SLICE_FLOW)/pdn.tcl $(SLICE_SDC_PARTS) FORCE
	$(call stamp,$(PNR_VERSION) dont_use=$(PNR_DONT_USE))

$(SLICE)/floorplan.odb $(SLICE)/floorplan.def &: $(SLICE)/floorplan.stamp
	NETLIST=$(SLICE)/synth.v OUTPUT_DB=$(SLICE)/floorplan.odb \
	    $(call PNR_RUN,$(SLICE_FLOW)/floorplan.tcl,$(SLICE)/floorplan.log)

$(SLICE)/scan.stamp: $(SLICE)/floorplan.odb $(COMMON_FLOW) flow/common/scan.tcl $(SLICE_FLOW)/setup.tcl $(SLICE_FLOW)/scan.tcl FORCE
	$(call stamp,$(PNR_VERSION))

$(SLICE)/scan.odb $(SLICE)/scan.def &: $(SLICE)/scan.stamp
	INPUT_DB=$(SLICE)/floorplan.odb OUTPUT_DB=$(SLICE)/scan.odb \
	    $(call PNR_RUN,$(SLICE_FLOW)/scan.tcl,$(SLICE)/scan.log)

$(SLICE)/place.stamp: $(SLICE)/scan.odb $(COMMON_FLOW) $(SLICE_FLOW)/setup.tcl $(SLICE_FLOW)/place.tcl $(SLICE_SDC_PARTS) FORCE
	$(call stamp,$(PNR_VERSION) dont_use=$(PNR_DONT_USE))

$(SLICE)/place.odb $(SLICE)/place.def &: $(SLICE)/place.stamp
	INPUT_DB=$(SLICE)/scan.odb OUTPUT_DB=$(SLICE)/place.odb \
	    $(call PNR_RUN,$(SLICE_FLOW)/place.tcl,$(SLICE)/place.log)
	@cat $(SLICE)/place_summary.txt

# abstract for the top's floorplan
$(SLICE)/abstract.stamp: $(SLICE)/place.odb flow/common/abstract.tcl FORCE
	$(call stamp,$(PNR_VERSION))

$(SLICE)/lutx_slice.lef: $(SLICE)/abstract.stamp
	INPUT_DB=$(SLICE)/place.odb LEF_OUT=$@ $(call PNR_RUN,flow/common/abstract.tcl,$(SLICE)/abstract.log)

# picture of the placement, full size in build/ and small in runs/
$(SLICE)/picture.stamp: $(SLICE)/place.def flow/common/picture.tcl scripts/shrink_picture.py FORCE
	$(call stamp,)

$(SLICE)/place.png: $(SLICE)/picture.stamp
	DEF_FILE=$(SLICE)/place.def IMAGE=$@ IMAGE_WIDTH=1600 QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -no_splash -exit flow/common/picture.tcl > $(SLICE)/picture.log 2>&1
	DEF_FILE=$(SLICE)/place.def IMAGE=$(SLICE)/place_small.png IMAGE_WIDTH=600 QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -no_splash -exit flow/common/picture.tcl >> $(SLICE)/picture.log 2>&1
	$(PYTHON) scripts/shrink_picture.py $(SLICE)/place_small.png runs/lutx_slice_place.png

slice-counts: $(SLICE)/synth_counts.txt
	@cat $<

# constraints and taps of the placed slice
slice-early: $(SLICE)/place.def
	$(SIGNOFF) run signoff/lutx_slice.toml --early $< --out $(BUILD)/signoff_early_slice

# Stages from the clock tree on time both modes at SS and FF in one session, with the macros'
# typical view at both corners.
KLAYOUT ?= klayout
FAST_LIBS := $(call kit_libs,FF) $(MACRO_LIBS)
TYPICAL_LIBS := $(call kit_libs,TT) $(MACRO_LIBS)
CLOSING_FLOW := $(COMMON_FLOW) flow/common/closing.tcl $(SLICE_FLOW)/corners.tcl
export FAST_LIBS
$(SLICE)/%.odb: export SHIFT_SDC_FILE := constraints/lutx_slice.shift.sdc

# The top's stages set their libraries, the slice's views among them, for every prerequisite that
# make builds for them, so every slice target names the kit's libraries itself.
$(SLICE)/% $(BUILD)/eco1/lutx_slice/% $(BUILD)/eco2/lutx_slice/%: export SLOW_LIBS := $(SLOW_LIBS)
$(SLICE)/% $(BUILD)/eco1/lutx_slice/% $(BUILD)/eco2/lutx_slice/%: export FAST_LIBS := $(FAST_LIBS)

# A stage that is asked for by its DEF, as the GDS asks for final.def, runs with the same settings.
$(SLICE)/%.def: export SDC_FILE := $(SLICE_SDC)
$(SLICE)/%.def: export SHIFT_SDC_FILE := constraints/lutx_slice.shift.sdc
$(SLICE)/%.def: export DONT_USE := $(PNR_DONT_USE)
$(SLICE)/%.def: export STAGE_DIR := $(SLICE)
.PHONY: slice-stitch slice-cts slice-route slice-gds slice-views slice-chains slice-signoff

slice-stitch: $(SLICE)/stitch.odb
slice-cts: $(SLICE)/cts.odb
slice-route: $(SLICE)/final.odb
slice-gds: $(SLICE)/final.gds
slice-views: $(SLICE)/views/lutx_slice.lef $(foreach corner,ss tt ff,$(SLICE)/views/lutx_slice_$(corner).lib)

# the scan chains of the routed slice, held against chains.tsv
slice-chains: $(SLICE)/final.odb $(SLICE)/chains.tsv flow/common/check_chains.tcl
	INPUT_DB=$(SLICE)/final.odb CHAINS_FILE=$(SLICE)/chains.tsv \
	    $(call PNR_RUN,flow/common/check_chains.tcl,$(SLICE)/chains.log)
	@tail -1 $(SLICE)/chains.log

# the whole sign-off of the routed slice, which takes 40 to 60 minutes
slice-signoff: $(SLICE)/final.def $(SLICE)/final.gds $(SLICE)/synth.v
	$(SIGNOFF) run signoff/lutx_slice.toml --out $(BUILD)/signoff_slice

# scan chains by location, with the order and inversion of each in chains.tsv
$(SLICE)/stitch.stamp: $(SLICE)/place.odb $(COMMON_FLOW) flow/common/stitch.tcl $(SLICE_FLOW)/setup.tcl $(SLICE_FLOW)/stitch.tcl \
    $(SLICE_SDC_PARTS) FORCE
	$(call stamp,$(PNR_VERSION) dont_use=$(PNR_DONT_USE))

$(SLICE)/stitch.odb $(SLICE)/stitch.def $(SLICE)/chains.tsv &: $(SLICE)/stitch.stamp
	INPUT_DB=$(SLICE)/place.odb OUTPUT_DB=$(SLICE)/stitch.odb \
	    $(call PNR_RUN,$(SLICE_FLOW)/stitch.tcl,$(SLICE)/stitch.log)

# clock trees, and repair of both modes at both corners
$(SLICE)/cts.stamp: $(SLICE)/stitch.odb $(CLOSING_FLOW) $(SLICE_FLOW)/cts.tcl $(SLICE_SDC_PARTS) $(FAST_LIBS) FORCE
	$(call stamp,$(PNR_VERSION) dont_use=$(PNR_DONT_USE))

$(SLICE)/cts.odb $(SLICE)/cts.def &: $(SLICE)/cts.stamp
	INPUT_DB=$(SLICE)/stitch.odb OUTPUT_DB=$(SLICE)/cts.odb \
	    $(call PNR_RUN,$(SLICE_FLOW)/cts.tcl,$(SLICE)/cts.log)
	@cat $(SLICE)/cts_summary.txt

# global and detailed route, fill, and timing on extracted wires
$(SLICE)/route.stamp: $(SLICE)/cts.odb $(CLOSING_FLOW) $(SLICE_FLOW)/route.tcl $(SLICE_SDC_PARTS) $(FAST_LIBS) FORCE
	$(call stamp,$(PNR_VERSION) dont_use=$(PNR_DONT_USE))

$(SLICE)/final.odb $(SLICE)/final.def &: $(SLICE)/route.stamp
	INPUT_DB=$(SLICE)/cts.odb OUTPUT_DB=$(SLICE)/final.odb \
	    $(call PNR_RUN,$(SLICE_FLOW)/route.tcl,$(SLICE)/route.log)
	@cat $(SLICE)/route_summary.txt

# layout with the kit's cells; the macros have no layout in the kit and stay empty
SLICE_GDS_CELLS := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(SLICE)/gds.stamp: $(SLICE)/final.def flow/common/gds.py $(LEF_FILES) $(SLICE_GDS_CELLS) FORCE
	$(call stamp,$(shell $(KLAYOUT) -v 2>/dev/null))

$(SLICE)/final.gds: $(SLICE)/gds.stamp
	$(KLAYOUT) -zz -r flow/common/gds.py -rd def_file=$(SLICE)/final.def -rd out_file=$@ \
	    -rd lef_files="$(LEF_FILES)" -rd gds_files="$(SLICE_GDS_CELLS)" -rd allow_empty=fakeram7_64x256 \
	    -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt > $(SLICE)/gds.log 2>&1 || { tail -20 $(SLICE)/gds.log; exit 1; }

# abstract and timing views for the top, each corner in a session of its own
$(SLICE)/views.stamp: $(SLICE)/final.odb $(SLICE_FLOW)/views.tcl flow/common/abstract.tcl $(SLICE_SDC_PARTS) \
    $(SLOW_LIBS) $(FAST_LIBS) $(TYPICAL_LIBS) FORCE
	$(call stamp,$(PNR_VERSION))

$(SLICE)/views/lutx_slice.lef: $(SLICE)/views.stamp
	mkdir -p $(@D)
	INPUT_DB=$(SLICE)/final.odb LEF_OUT=$@ $(call PNR_RUN,flow/common/abstract.tcl,$(SLICE)/views_lef.log)

$(SLICE)/views/lutx_slice_ss.lib: VIEW_LIBS = $(SLOW_LIBS)
$(SLICE)/views/lutx_slice_tt.lib: VIEW_LIBS = $(TYPICAL_LIBS)
$(SLICE)/views/lutx_slice_ff.lib: VIEW_LIBS = $(FAST_LIBS)
$(SLICE)/views/lutx_slice_%.lib: $(SLICE)/views.stamp
	mkdir -p $(@D)
	INPUT_DB=$(SLICE)/final.odb VIEW_LIBS="$(VIEW_LIBS)" VIEW_CORNER=$* VIEW_OUT=$@ SDC_FILE=$(SLICE_SDC) \
	    $(call PNR_RUN,$(SLICE_FLOW)/views.tcl,$(SLICE)/views_$*.log)

# netlist of the routed slice, without fillers, taps and decaps
$(SLICE)/final.v: $(SLICE)/final.odb flow/common/netlist.tcl
	INPUT_DB=$< NETLIST_OUT=$@ $(call PNR_RUN,flow/common/netlist.tcl,$(SLICE)/netlist.log)

-include flow/lutx_top/stages.mk
include tools/equiv.mk
include eco1.mk
include eco2.mk
include checks.mk
include eco1_checks.mk
include eco2_checks.mk
include signoff.mk

include handoff.mk
