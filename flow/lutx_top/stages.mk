.PHONY: top top-synth top-floorplan top-scan top-place top-picture top-counts top-distances top-early

# top level
TOP := $(BUILD)/lutx_top
# every RTL file but those of the slice alone, which enters as a black box
TOP_RTL ?= $(filter-out rtl/lutx_slice.sv rtl/lutx_slice_%.sv rtl/lutx_lane%.sv rtl/lutx_ovq_ram.sv,$(wildcard rtl/*.sv))
TOP_SDC := constraints/lutx_top.func.sdc

# Synthesis reads the functional mode without the exceptions that need the layout or the flat
# netlist, so that editing those leaves the synthesized netlist as it is.
TOP_SYNTH_SDC := constraints/lutx_top.func_base.sdc
TOP_SYNTH_SDC_PARTS := constraints/lutx_top.common.sdc $(TOP_SYNTH_SDC)
TOP_SDC_PARTS := $(TOP_SYNTH_SDC_PARTS) $(TOP_SDC) constraints/lutx_top.shift.sdc
TOP_FLOW := flow/lutx_top
# routing layers, the hop's layer range and the capacity cuts of every route of the top
TOP_ROUTE_SETTINGS := $(TOP_FLOW)/route_settings.tcl $(TOP_FLOW)/hop_nets.tcl

# the slice enters as its abstract and its slow timing view
SLICE_LEF ?= $(SLICE)/views/lutx_slice.lef
SLICE_SLOW_LIB ?= $(SLICE)/views/lutx_slice_ss.lib
TOP_LIBS := $(SLOW_LIBS) $(SLICE_SLOW_LIB)
TOP_LEFS := $(LEF_FILES) $(SLICE_LEF)

top: $(TOP)/synth_counts.txt $(TOP)/place.odb $(TOP)/place.png
top-synth: $(TOP)/synth.v $(TOP)/synth_counts.txt
top-floorplan: $(TOP)/floorplan.odb
top-scan: $(TOP)/scan.odb
top-place: $(TOP)/place.odb
top-picture: $(TOP)/place.png

$(TOP)/synth.stamp: $(TOP_RTL) $(TOP_SYNTH_SDC_PARTS) $(SYNTH_SCRIPT) $(TOP_LIBS) $(TOP_LEFS) FORCE
	$(call stamp,$(SYNTH_VERSION) effort=$(SYNTH_EFFORT) dont_use=$(DONT_USE))

$(TOP)/synth.v: export DESIGN := lutx_top
$(TOP)/synth.v: export OUT_DIR := $(TOP)
$(TOP)/synth.v: export RTL_FILES := $(TOP_RTL)
$(TOP)/synth.v: export BLACKBOXES := lutx_slice
$(TOP)/synth.v: export SDC_FILE := $(TOP_SYNTH_SDC)
$(TOP)/synth.v: export DONT_USE := $(DONT_USE)
$(TOP)/synth.v: export SYNTH_EFFORT := $(SYNTH_EFFORT)
$(TOP)/synth.v: export SLOW_LIBS := $(TOP_LIBS)
$(TOP)/synth.v: export LEF_FILES := $(TOP_LEFS)
$(TOP)/synth.v: $(TOP)/synth.stamp
	$(call SYNTH_RUN,$(TOP)/synth) || { tail -20 $(TOP)/synth.log; exit 1; }

# cell counts by kind and threshold, the slices left out
$(TOP)/synth_counts.txt: $(TOP)/synth.v scripts/cell_counts.py
	$(PYTHON) scripts/cell_counts.py $(TOP)/synth_cells.txt --liberty $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	    --lef $(MACRO_LEFS) > $@

top-counts: $(TOP)/synth_counts.txt
	@cat $<

# layout stages share these settings
$(TOP)/%.odb: export SDC_FILE := $(TOP_SDC)
$(TOP)/%.odb: export DONT_USE := $(PNR_DONT_USE)
$(TOP)/%.odb: export STAGE_DIR := $(TOP)
$(TOP)/%.odb: export SLOW_LIBS := $(TOP_LIBS)
$(TOP)/%.odb: export LEF_FILES := $(TOP_LEFS)

$(TOP)/floorplan.stamp: $(TOP)/synth.v $(COMMON_FLOW) $(LAYOUT_TOOL) $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/floorplan.tcl \
    $(TOP_FLOW)/macros.tcl $(TOP_FLOW)/pins.tcl $(TOP_FLOW)/pdn.tcl $(TOP_SDC_PARTS) FORCE
	$(call stamp,$(PNR_VERSION) dont_use=$(PNR_DONT_USE))

$(TOP)/floorplan.odb $(TOP)/floorplan.def &: $(TOP)/floorplan.stamp
	NETLIST=$(TOP)/synth.v OUTPUT_DB=$(TOP)/floorplan.odb \
	    $(call PNR_RUN,$(TOP_FLOW)/floorplan.tcl,$(TOP)/floorplan.log)

$(TOP)/scan.stamp: $(TOP)/floorplan.odb $(COMMON_FLOW) $(LAYOUT_TOOL) $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/scan.tcl FORCE
	$(call stamp,$(PNR_VERSION))

$(TOP)/scan.odb $(TOP)/scan.def &: $(TOP)/scan.stamp
	INPUT_DB=$(TOP)/floorplan.odb OUTPUT_DB=$(TOP)/scan.odb \
	    $(call PNR_RUN,$(TOP_FLOW)/scan.tcl,$(TOP)/scan.log)

$(TOP)/place.stamp: $(TOP)/scan.odb $(COMMON_FLOW) $(LAYOUT_TOOL) $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/place.tcl $(TOP_ROUTE_SETTINGS) $(TOP_SDC_PARTS) FORCE
	$(call stamp,$(PNR_VERSION) dont_use=$(PNR_DONT_USE))

$(TOP)/place.odb $(TOP)/place.def &: $(TOP)/place.stamp
	INPUT_DB=$(TOP)/scan.odb OUTPUT_DB=$(TOP)/place.odb \
	    $(call PNR_RUN,$(TOP_FLOW)/place.tcl,$(TOP)/place.log)
	@cat $(TOP)/place_summary.txt

# picture of the placement, full size in build/ and small in runs/, where the cells of the top
# are too small to draw one by one and show as grey
$(TOP)/picture.stamp: $(TOP)/place.def flow/common/picture.tcl scripts/shrink_picture.py FORCE
	$(call stamp,)

$(TOP)/place.png: $(TOP)/picture.stamp
	DEF_FILE=$(TOP)/place.def LEF_FILES="$(TOP_LEFS)" IMAGE=$@ IMAGE_WIDTH=3000 QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -no_splash -exit flow/common/picture.tcl > $(TOP)/picture.log 2>&1
	$(PYTHON) scripts/shrink_picture.py --factor 6 $@ runs/lutx_top_place.png

# wire lengths between the top's registers and the slice ports, for the slice budgets
top-distances: $(TOP)/place.def
	$(PYTHON) scripts/top_port_distances.py $< $(SLICE_LEF)

# Horizontal tracks and demand at vertical cuts of the strip, from a global route of the placed top
# (or of CUTS_STAGE=stitch, whose scan chains are stitched). The target is phony, so that a cut
# over the limit fails it and the tables stay for reading.
.PHONY: top-cuts
CUTS_STAGE ?= place

$(TOP)/$(CUTS_STAGE).guides: $(TOP)/$(CUTS_STAGE).odb scripts/strip_guides.tcl $(TOP_ROUTE_SETTINGS) $(LAYOUT_TOOL) $(TOP_FLOW)/setup.tcl
	INPUT_DB=$< GUIDES=$@ SDC_FILE=$(TOP_SDC) SLOW_LIBS="$(TOP_LIBS)" DONT_USE="$(PNR_DONT_USE)" \
	    $(call PNR_RUN,scripts/strip_guides.tcl,$(TOP)/$(CUTS_STAGE)_guides.log)

top-cuts: $(TOP)/$(CUTS_STAGE).def $(TOP)/$(CUTS_STAGE).guides scripts/strip_cuts.py
	$(PYTHON) scripts/strip_cuts.py $(TOP)/$(CUTS_STAGE).def $(TOP)/$(CUTS_STAGE).guides --lef $(TOP_LEFS) \
	    --text $(TOP)/strip_cuts.txt --rst $(TOP)/strip_cuts.rst

# the routed T1 to T2 hop's wire by layer
.PHONY: top-hop-layers
top-hop-layers: $(TOP)/final.def scripts/hop_layers.py
	$(PYTHON) scripts/hop_layers.py $(TOP)/final.def

# constraints of the placed top
top-early: $(TOP)/place.def
	$(SIGNOFF) run signoff/lutx_top.toml --early $< --out $(BUILD)/signoff_early_top

# Stages from the clock tree on time setup at SS and hold at SS and FF in one session, with each
# slice view at its own corner.
.PHONY: top-stitch top-cts top-route top-gds top-views top-congestion top-routed-picture
SLICE_FAST_LIB ?= $(SLICE)/views/lutx_slice_ff.lib
SLICE_CHAINS ?= $(SLICE)/chains.tsv
TOP_FAST_LIBS := $(FAST_LIBS) $(SLICE_FAST_LIB)
TOP_CLOSING_FLOW := $(COMMON_FLOW) $(LAYOUT_TOOL) flow/common/closing.tcl $(TOP_FLOW)/corners.tcl $(TOP_FLOW)/reports.tcl

top-stitch: $(TOP)/stitch.odb
top-cts: $(TOP)/cts.odb
top-route: $(TOP)/final.odb
top-gds: $(TOP)/final.gds

$(TOP)/%.odb: export FAST_LIBS := $(TOP_FAST_LIBS)
$(TOP)/%.odb: export SHIFT_SDC_FILE := constraints/lutx_top.shift.sdc

# A stage that is asked for by its DEF, as the GDS asks for final.def, runs with the same settings.
$(TOP)/%.def: export SDC_FILE := $(TOP_SDC)
$(TOP)/%.def: export DONT_USE := $(PNR_DONT_USE)
$(TOP)/%.def: export STAGE_DIR := $(TOP)
$(TOP)/%.def: export SLOW_LIBS := $(TOP_LIBS)
$(TOP)/%.def: export LEF_FILES := $(TOP_LEFS)
$(TOP)/%.def: export FAST_LIBS := $(TOP_FAST_LIBS)
$(TOP)/%.def: export SHIFT_SDC_FILE := constraints/lutx_top.shift.sdc

# scan chains by location, through the slices' own chains, with the order and inversion in chains.tsv
$(TOP)/stitch.stamp: $(TOP)/place.odb $(COMMON_FLOW) $(LAYOUT_TOOL) flow/common/stitch.tcl $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/stitch.tcl \
    $(SLICE_CHAINS) $(TOP_SDC_PARTS) FORCE
	$(call stamp,$(PNR_VERSION) dont_use=$(PNR_DONT_USE))

$(TOP)/stitch.odb $(TOP)/stitch.def $(TOP)/chains.tsv &: $(TOP)/stitch.stamp
	INPUT_DB=$(TOP)/place.odb OUTPUT_DB=$(TOP)/stitch.odb SLICE_CHAINS=$(SLICE_CHAINS) \
	    $(call PNR_RUN,$(TOP_FLOW)/stitch.tcl,$(TOP)/stitch.log)

# clock trees and repair at both corners
$(TOP)/cts.stamp: $(TOP)/stitch.odb $(TOP_CLOSING_FLOW) $(TOP_FLOW)/cts.tcl $(TOP_SDC_PARTS) $(TOP_FAST_LIBS) FORCE
	$(call stamp,$(PNR_VERSION) dont_use=$(PNR_DONT_USE))

$(TOP)/cts.odb $(TOP)/cts.def &: $(TOP)/cts.stamp
	INPUT_DB=$(TOP)/stitch.odb OUTPUT_DB=$(TOP)/cts.odb \
	    $(call PNR_RUN,$(TOP_FLOW)/cts.tcl,$(TOP)/cts.log)
	@cat $(TOP)/cts_summary.txt

# global and detailed route, fill, and timing on extracted wires
$(TOP)/route.stamp: $(TOP)/cts.odb $(TOP)/chains.tsv $(TOP_CLOSING_FLOW) $(TOP_FLOW)/route.tcl $(TOP_ROUTE_SETTINGS) $(TOP_FLOW)/chains.tcl \
    $(TOP_SDC_PARTS) $(TOP_FAST_LIBS) FORCE
	$(call stamp,$(PNR_VERSION) dont_use=$(PNR_DONT_USE))

$(TOP)/routed.odb $(TOP)/routed.def $(TOP)/routed.v $(TOP)/routed.spef &: $(TOP)/route.stamp
	INPUT_DB=$(TOP)/cts.odb OUTPUT_DB=$(TOP)/routed.odb \
	    $(call PNR_RUN,$(TOP_FLOW)/route.tcl,$(TOP)/route.log)
	@cat $(TOP)/route_summary.txt

# the slices' clocks brought up to the top's, and repair of the last misses on the extracted wires of the routed top
$(TOP)/eco.stamp: $(TOP)/routed.odb $(TOP)/chains.tsv $(TOP_CLOSING_FLOW) $(TOP_FLOW)/eco.tcl $(TOP_ROUTE_SETTINGS) $(TOP_FLOW)/chains.tcl $(TOP_FLOW)/slice_clocks.tcl \
    $(TOP_SDC_PARTS) $(TOP_FAST_LIBS) FORCE
	$(call stamp,$(PNR_VERSION) dont_use=$(PNR_DONT_USE))

$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef &: $(TOP)/eco.stamp
	INPUT_DB=$(TOP)/routed.odb OUTPUT_DB=$(TOP)/final.odb \
	    $(call PNR_RUN,$(TOP_FLOW)/eco.tcl,$(TOP)/eco.log)
	@cat $(TOP)/eco_summary.txt

# layout with the slices' own layout and the kit's cells; the queue macros have no layout in the
# kit and stay empty
SLICE_GDS ?= $(SLICE)/final.gds
TOP_GDS_FILES := $(SLICE_GDS_CELLS) $(SLICE_GDS)

$(TOP)/gds.stamp: $(TOP)/final.def flow/common/gds.py $(TOP_LEFS) $(TOP_GDS_FILES) FORCE
	$(call stamp,$(shell $(KLAYOUT) -v 2>/dev/null))

$(TOP)/final.gds: $(TOP)/gds.stamp
	$(KLAYOUT) -zz -r flow/common/gds.py -rd def_file=$(TOP)/final.def -rd out_file=$@ \
	    -rd lef_files="$(TOP_LEFS)" -rd gds_files="$(TOP_GDS_FILES)" -rd allow_empty="fakeram7_64x256|fakeregfile_64x64" \
	    -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt > $(TOP)/gds.log 2>&1 || { tail -20 $(TOP)/gds.log; exit 1; }

# map of the crowded gcells of the last global route that left any, over the macros
top-congestion:
	@report=$$(ls -t $(TOP)/route_congestion.rpt $(TOP)/place_congestion.rpt 2>/dev/null | head -1); \
	if [ -z "$$report" ]; then echo "no crowded gcells reported in $(TOP)"; \
	else $(PYTHON) scripts/top_congestion.py $$report $(TOP)/place.def --image $(TOP)/congestion.png; fi

# abstract and timing views of the routed top for the chip, each corner in a session of its own
SLICE_TYPICAL_LIB ?= $(SLICE)/views/lutx_slice_tt.lib
top-views: $(TOP)/views/lutx_top.lef $(foreach corner,ss tt ff,$(TOP)/views/lutx_top_$(corner).lib)

$(TOP)/views.stamp: $(TOP)/final.odb $(TOP_FLOW)/views.tcl flow/common/abstract.tcl $(TOP_SDC_PARTS) \
    $(TOP_LIBS) $(TOP_FAST_LIBS) $(TYPICAL_LIBS) $(SLICE_TYPICAL_LIB) FORCE
	$(call stamp,$(PNR_VERSION))

$(TOP)/views/lutx_top.lef: $(TOP)/views.stamp
	mkdir -p $(@D)
	INPUT_DB=$(TOP)/final.odb LEF_OUT=$@ SLOW_LIBS="$(TOP_LIBS)" \
	    $(call PNR_RUN,flow/common/abstract.tcl,$(TOP)/views_lef.log)

$(TOP)/views/lutx_top_ss.lib: VIEW_LIBS = $(TOP_LIBS)
$(TOP)/views/lutx_top_tt.lib: VIEW_LIBS = $(TYPICAL_LIBS) $(SLICE_TYPICAL_LIB)
$(TOP)/views/lutx_top_ff.lib: VIEW_LIBS = $(TOP_FAST_LIBS)
$(TOP)/views/lutx_top_%.lib: $(TOP)/views.stamp
	mkdir -p $(@D)
	INPUT_DB=$(TOP)/final.odb VIEW_LIBS="$(VIEW_LIBS)" VIEW_CORNER=$* VIEW_OUT=$@ SDC_FILE=$(TOP_SDC) \
	    $(call PNR_RUN,$(TOP_FLOW)/views.tcl,$(TOP)/views_$*.log)

# picture of the whole routed top for the README, small enough to commit: the slices as their
# abstracts and the register files along the north edge
top-routed-picture: $(TOP)/final.def flow/common/routed_picture.tcl
	DEF_FILE=$(TOP)/final.def LEF_FILES="$(TOP_LEFS)" IMAGE=runs/lutx_top_routed.png IMAGE_WIDTH=900 \
	    IMAGE_AREA="0 0 477.36 265.68" QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -no_splash -exit flow/common/routed_picture.tcl > $(TOP)/routed_picture.log 2>&1
