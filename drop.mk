# static drop of each routed level, in place of the sign-off's, which refuses the macro figures
# of the locked limits
.PHONY: slice-drop top-drop top-drop-layers drop-self-test

DROP_SLICE_DB ?= $(SLICE)/final.odb
DROP_SLICE_POWER ?= $(BUILD)/signoff/lutx_slice/power/instances.tsv
DROP_TOP_DB ?= $(TOP)/final.odb
DROP_TOP_POWER ?= $(BUILD)/signoff/lutx_top/power/instances.tsv
DROP_MACRO_MW ?=
DROP_SUPPLY_V := 0.7
DROP_SLICE_LIMITS := signoff/lutx_slice.limits.toml
DROP_TOP_LIMITS := signoff/lutx_top.limits.toml
DROP_BUMPS := signoff/lutx_top.bumps.toml

# The top joins every M6 pin strap of a slice from its M7 straps, which repeat every 5.4 um, so
# the slice is fed at that pitch along each pin. The sources are as wide as the straps they sit on.
DROP_SLICE_PITCH_UM := 5.4
DROP_SLICE_SOURCE_UM := 0.288
DROP_TOP_SOURCE_UM := 2.0

DROP_SLICE_INPUTS = $(DROP_SLICE_DB) $(DROP_SLICE_POWER) $(DROP_SLICE_LIMITS) scripts/drop.tcl
DROP_TOP_INPUTS = $(DROP_TOP_DB) $(DROP_TOP_POWER) $(DROP_SLICE_POWER) $(DROP_TOP_LIMITS) $(DROP_SLICE_LIMITS) \
    $(DROP_BUMPS) scripts/drop.tcl

# $(call drop_common,OUTPUT,EXTRA ENVIRONMENT)
drop_common = SUPPLY_V=$(DROP_SUPPLY_V) MACRO_MW="$(DROP_MACRO_MW)" OUT=$(1) REPORT=$(1).txt $(2) \
    $(call PNR_RUN,scripts/drop.tcl,$(1).log)
slice_drop = INPUT_DB=$(DROP_SLICE_DB) POWER=$(DROP_SLICE_POWER) LIMITS=$(DROP_SLICE_LIMITS) \
    PIN_PITCH_UM=$(DROP_SLICE_PITCH_UM) SOURCE_UM=$(DROP_SLICE_SOURCE_UM) $(call drop_common,$(1),$(2))
top_drop = INPUT_DB=$(DROP_TOP_DB) POWER=$(DROP_TOP_POWER) LIMITS=$(DROP_TOP_LIMITS) SOURCES=$(DROP_BUMPS) \
    SOURCE_UM=$(DROP_TOP_SOURCE_UM) BLOCK_POWER=lutx_slice=$(DROP_SLICE_POWER)=$(DROP_SLICE_LIMITS) \
    $(call drop_common,$(1),$(2))

slice-drop top-drop top-drop-layers drop-self-test: private THREADS := 3

slice-drop: $(DROP_SLICE_INPUTS)
	mkdir -p $(SLICE)
	$(call slice_drop,$(SLICE)/drop)
	@cat $(SLICE)/drop.txt

top-drop: $(DROP_TOP_INPUTS)
	mkdir -p $(TOP)
	$(call top_drop,$(TOP)/drop)
	@cat $(TOP)/drop.txt

# planted faults must each fail: one macro at twenty times its power and the feed points moved
# off the die on both levels, and a power file with a line that does not parse
drop-self-test: $(DROP_SLICE_INPUTS) $(DROP_TOP_INPUTS)
	mkdir -p $(SLICE) $(TOP)
	$(call slice_drop,$(SLICE)/drop_self_test,SELF_TEST=1)
	$(call top_drop,$(TOP)/drop_self_test,SELF_TEST=1)
	sed '2s/[^\t]*$$/unknown/' $(DROP_SLICE_POWER) > $(SLICE)/drop_planted_power.tsv
	! $(call slice_drop,$(SLICE)/drop_planted,POWER=$(SLICE)/drop_planted_power.tsv)
	grep -q "drop_planted_power.tsv:2: cannot read" $(SLICE)/drop_planted.txt
	@grep -h -e caught -e MISSED -e "self-test:" $(SLICE)/drop_self_test.txt $(TOP)/drop_self_test.txt
	@echo "drop self-test: PASS"

# share of the top's worst drop that each layer and its vias above carry
top-drop-layers: $(DROP_TOP_INPUTS)
	mkdir -p $(TOP)
	$(call top_drop,$(TOP)/drop_layers,LAYERS=1)
	@cat $(TOP)/drop_layers.txt
