.PHONY: slice-equiv top-equiv slice-equiv-self-test

EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null)

# netlist of a layout database, without fillers, taps and decaps
PHYSICAL_CELLS := FILLER* TAPCELL* DECAP*
EQUIV_NETLIST = printf 'read_db %s\nwrite_verilog -remove_cells {%s} %s\n' $(1) '$(PHYSICAL_CELLS)' $(2) \
    | $(PNR) -no_init -no_splash -exit -threads $(THREADS) /dev/stdin > $(3) 2>&1 || { tail -30 $(3); exit 1; }

# The RTL ties scan_out low and the chains drive it in the layout, so the port is taken off
# both the reference and the copy of the netlist.
EQUIV_SCAN_OFF = sed -e '/^    scan_out,$$/d' -e 's/^ output \(\[[0-9:]*\] \)\{0,1\}scan_out;$$/ wire \1scan_out;/' $(1) > $(2) \
    && ! grep -q -x '    scan_out,' $(2) && ! grep -q -E '^ output (\[[0-9:]*\] )?scan_out;' $(2)

# $(call EQUIV_REF,TOP,OUTPUT,LOG,OPTIONS,FILES)
EQUIV_REF = $(SYNTH) ref --top $(1) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out $(4) --threads $(THREADS) \
    --findings $(2).findings -o $(2) $(5) > $(3) 2>&1 || { tail -20 $(3); exit 1; }

# $(call equiv_job,LEVEL,CANDIDATE,RESULT[,HINTS]): the claim from tools/equiv, the files from here
equiv_job = { cat tools/equiv/$(1).yaml; \
    $(if $(4),printf "hints: ['%s']\n" "$$(realpath $(4))";) \
    printf 'input_paths:\n'; \
    printf "  - ['in/reference.v', 'in/reference.v.boxes']\n"; \
    printf "  - ['in/%s', 'in/reference.v.boxes']\n" $(2); \
    printf 'liberty_files:\n'; \
    printf "  - '%s'\n" $(SLOW_LIBS); \
    printf 'threads: %s\n' $(THREADS); \
    printf "report_json: '%s.json'\nlog_file: '%s.log'\n" $(3) $(3); }

# The checker refuses a path through a link and inputs beside the job, so it runs in the real
# folder with its inputs in in/. Only exit 0 passes, and an undecided proof (2) fails.
EQUIV_RUN = ( cd "$$(realpath $(1))" && $(EQUIV) --config $(2) > $(3).out 2>&1 )

# slice
SLICE_EQUIV ?= $(SLICE)/equiv
SLICE_EQUIV_NETLIST ?= $(SLICE_EQUIV)/layout.v

slice-equiv: $(SLICE_EQUIV)/verdict.txt
slice-equiv-self-test: $(SLICE_EQUIV)/planted_verdict.txt

$(SLICE_EQUIV)/equiv.stamp: $(SLICE_RTL) $(SLICE)/final.odb $(SLOW_LIBS) tools/equiv.mk tools/equiv/lutx_slice.yaml FORCE
	$(call stamp,$(EQUIV_VERSION) $(SYNTH_VERSION) $(PNR_VERSION) threads=$(THREADS))

$(SLICE_EQUIV)/layout.v: $(SLICE_EQUIV)/equiv.stamp
	$(call EQUIV_NETLIST,$(SLICE)/final.odb,$@,$(SLICE_EQUIV)/layout.log)

$(SLICE_EQUIV)/in/netlist.v: $(SLICE_EQUIV_NETLIST)
	mkdir -p $(@D)
	$(call EQUIV_SCAN_OFF,$<,$@)

$(SLICE_EQUIV)/in/reference.v: $(SLICE_EQUIV)/equiv.stamp
	mkdir -p $(@D)
	$(call EQUIV_REF,lutx_slice,$@,$(SLICE_EQUIV)/reference.log,,$(SLICE_RTL))

$(SLICE_EQUIV)/job.yaml: $(SLICE_EQUIV)/equiv.stamp
	$(call equiv_job,lutx_slice,netlist.v,report,$(SLICE)/synth_stages) > $@

$(SLICE_EQUIV)/verdict.txt: $(SLICE_EQUIV)/in/netlist.v $(SLICE_EQUIV)/in/reference.v $(SLICE_EQUIV)/job.yaml
	$(call EQUIV_RUN,$(SLICE_EQUIV),job.yaml,report) || { tail -5 $(SLICE_EQUIV)/report.out; exit 1; }
	grep -h 'Verdict:' $(SLICE_EQUIV)/report.out | sed 's/^.*Verdict: //' > $@
	@cat $@

# self-test: the buffer of rs_valid is fed a constant, and the proof must find the difference
$(SLICE_EQUIV)/in/planted.v: $(SLICE_EQUIV)/in/netlist.v
	perl -0pe 's/\.A\([^()]*\)(,\s*\.Y\(rs_valid\)\))/.A(1\x27b0)$$1/ or die "no buffer drives rs_valid\n"' $< > $@
	! cmp -s $< $@

$(SLICE_EQUIV)/planted.yaml: $(SLICE_EQUIV)/equiv.stamp
	$(call equiv_job,lutx_slice,planted.v,planted,$(SLICE)/synth_stages) > $@

$(SLICE_EQUIV)/planted_verdict.txt: $(SLICE_EQUIV)/in/planted.v $(SLICE_EQUIV)/in/reference.v $(SLICE_EQUIV)/planted.yaml
	$(call EQUIV_RUN,$(SLICE_EQUIV),planted.yaml,planted); status=$$?; \
	    if [ $$status -ne 1 ]; then tail -5 $(SLICE_EQUIV)/planted.out; echo "self-test: exit $$status where a difference (1) was due"; exit 1; fi
	grep -h -E 'Found difference for|Verdict:' $(SLICE_EQUIV)/planted.out | sed 's/^.*\] //' > $@
	@cat $@

# top, with the slices as boxes declared by their RTL
TOP_EQUIV ?= $(TOP)/equiv
TOP_EQUIV_DB ?= $(TOP)/place.odb
TOP_EQUIV_NETLIST ?= $(TOP_EQUIV)/layout.v
TOP_EQUIV_RTL := $(TOP_RTL) rtl/lutx_slice.sv

top-equiv: $(TOP_EQUIV)/verdict.txt

$(TOP_EQUIV)/equiv.stamp: $(TOP_EQUIV_RTL) $(TOP_EQUIV_DB) $(SLOW_LIBS) tools/equiv.mk tools/equiv/lutx_top.yaml FORCE
	$(call stamp,$(EQUIV_VERSION) $(SYNTH_VERSION) $(PNR_VERSION) threads=$(THREADS) layout=$(TOP_EQUIV_DB))

$(TOP_EQUIV)/layout.v: $(TOP_EQUIV)/equiv.stamp
	$(call EQUIV_NETLIST,$(TOP_EQUIV_DB),$@,$(TOP_EQUIV)/layout.log)

# The checker refuses an open pin, and the top's chains are not stitched yet, so open scan
# inputs are tied low in the copy. They are read only while scan_en is high.
TIE_OPEN_SCAN = s/^( SDFH\w+ [^;]*?)\)\);$$/$$1 =~ m{\.SI\(} ? "$$1));" : do { $$tied++; "$$1),\n    .SI(1\x27b0));" }/gme; \
    print STDERR "open scan inputs tied low: ", $$tied // 0, "\n"

$(TOP_EQUIV)/in/netlist.v: $(TOP_EQUIV_NETLIST)
	mkdir -p $(@D)
	$(call EQUIV_SCAN_OFF,$<,$@.scan)
	perl -0pe '$(TIE_OPEN_SCAN)' $@.scan > $@ 2> $(TOP_EQUIV)/netlist.log
	@cat $(TOP_EQUIV)/netlist.log
	rm -f $@.scan

$(TOP_EQUIV)/in/reference.v: $(TOP_EQUIV)/equiv.stamp
	mkdir -p $(@D)
	$(call EQUIV_REF,lutx_top,$@,$(TOP_EQUIV)/reference.log,--blackbox lutx_slice,$(TOP_EQUIV_RTL))

# No hints: the top's synthesis stages hold the slices as cells of their timing view, which
# the checker can't read beside the slices declared by their RTL.
$(TOP_EQUIV)/job.yaml: $(TOP_EQUIV)/equiv.stamp
	$(call equiv_job,lutx_top,netlist.v,report) > $@

$(TOP_EQUIV)/verdict.txt: $(TOP_EQUIV)/in/netlist.v $(TOP_EQUIV)/in/reference.v $(TOP_EQUIV)/job.yaml
	$(call EQUIV_RUN,$(TOP_EQUIV),job.yaml,report) || { tail -5 $(TOP_EQUIV)/report.out; exit 1; }
	grep -h 'Verdict:' $(TOP_EQUIV)/report.out | sed 's/^.*Verdict: //' > $@
	@cat $@
