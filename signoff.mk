# whole sign-off of both levels and the project's own checks, with one summary
.PHONY: signoff signoff-summary signoff-summary-self-test

SIGNOFF_RESULTS := $(BUILD)/signoff_results
# configurations in pairs that run side by side, each pair after the one before it
SIGNOFF_PAIRS := lutx_slice+lutx_slice-eco2 lutx_top+lutx_top-eco2
SIGNOFF_LEVELS := $(subst +, ,$(SIGNOFF_PAIRS))
SIGNOFF_BUILD := slice slice-route slice-gds slice-views top top-route top-gds top-views eco2

# own checks and their self-tests as KEY=TARGET; a failing check whose key is a row of
# signoff/pending counts as open
SIGNOFF_CHECKS := slice_scan_shift=slice-scan-shift top_scan_shift=top-scan-shift \
    four_state_rtl=four-state four_state_synth=four-state-synth four_state_final=four-state-final \
    flat_timing=flat-timing vt_share=vt-share floorplan=floorplan-check \
    slice_clock_band=slice-clock-report flat_clock_band=top-clock-report freeze=freeze-check \
    slice_scan_shift_self_test=slice-scan-shift-self-test top_scan_shift_self_test=top-scan-shift-self-test \
    four_state_self_test=four-state-self-test four_state_final_self_test=four-state-final-self-test \
    flat_timing_self_test=flat-timing-self-test vt_share_self_test=vt-share-self-test \
    floorplan_self_test=floorplan-check-self-test slice_clock_band_self_test=slice-clock-report-self-test \
    freeze_self_test=freeze-check-self-test summary_self_test=signoff-summary-self-test \
    eco1_slice_scan_shift=eco1-slice-scan-shift eco2_top_scan_shift=eco2-top-scan-shift \
    eco2_four_state_final=eco2-four-state-final eco2_flat_timing=eco2-flat-timing eco2_flat_clock_band=eco2-top-clock-report \
    eco1_freeze=eco1-freeze-check eco2_freeze=eco2-freeze-check
signoff_key = $(firstword $(subst =, ,$(1)))
signoff_target = $(lastword $(subst =, ,$(1)))

# $(call signoff_item,NAME,COMMAND): once the build has passed, the command writes NAME.log and
# its exit status NAME.status, and a failure stops nothing
signoff_item = if grep -q -x 'exit 0' $(SIGNOFF_RESULTS)/build.status; then \
    echo "signoff: $(1)"; \
    { $(2); } > $(SIGNOFF_RESULTS)/$(1).log 2>&1; echo "exit $$?" > $(SIGNOFF_RESULTS)/$(1).status; \
    echo "signoff: $(1) $$(cat $(SIGNOFF_RESULTS)/$(1).status)"; fi

signoff_summary = $(PYTHON) scripts/signoff_summary.py --results $(SIGNOFF_RESULTS) --steps build \
    --runs $(foreach level,$(SIGNOFF_LEVELS),$(level)=$(BUILD)/signoff/$(level)) \
    --checks $(foreach check,$(SIGNOFF_CHECKS),$(call signoff_key,$(check))) --report $(SIGNOFF_RESULTS)/summary.txt

# The two slices' whole runs go side by side, and then the two tops', because a top's levels
# check reads its slice's run. Each writes its figures to runs/signoff.csv, which later runs and
# CI compare with. The own checks run each in a make of its own, one at a time, so that no two
# makes remake one stamp.
signoff_run = $(call signoff_item,$(1),$(SIGNOFF) run signoff/$(1).toml --record -j $(THREADS) \
    --out $(BUILD)/signoff/$(1) 2> $(SIGNOFF_RESULTS)/$(1).err)
signoff:
	rm -rf $(SIGNOFF_RESULTS)
	mkdir -p $(SIGNOFF_RESULTS)
	@echo "signoff: build"
	@{ $(MAKE) --no-print-directory $(SIGNOFF_BUILD); } > $(SIGNOFF_RESULTS)/build.log 2>&1; \
	    echo "exit $$?" > $(SIGNOFF_RESULTS)/build.status; echo "signoff: build $$(cat $(SIGNOFF_RESULTS)/build.status)"
	@$(foreach pair,$(SIGNOFF_PAIRS),$(foreach level,$(subst +, ,$(pair)),$(call signoff_run,$(level)) &) wait;)
	@$(foreach check,$(SIGNOFF_CHECKS),$(call signoff_item,$(call signoff_key,$(check)), \
	    $(MAKE) --no-print-directory -k $(call signoff_target,$(check)));)
	$(signoff_summary)

# the table again, from the records of the last run
signoff-summary:
	$(signoff_summary)

signoff-summary-self-test: scripts/signoff_summary.py
	$(PYTHON) scripts/signoff_summary.py --self-test $(BUILD)/signoff_summary_self_test
