.PHONY: slice-equiv slice-equiv-self-test top-equiv top-equiv-self-test top-equiv-placed

EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null)

# netlist of a layout database, without fillers, taps and decaps
PHYSICAL_CELLS := FILLER* TAPCELL* DECAP*
EQUIV_NETLIST = printf 'read_db %s\nwrite_verilog -remove_cells {%s} %s\n' $(1) '$(PHYSICAL_CELLS)' $(2) \
    | $(PNR) -no_init -no_splash -exit -threads $(THREADS) /dev/stdin > $(3) 2>&1 || { tail -30 $(3); exit 1; }

# The RTL ties scan_out low and the chains drive it in the layout, so the port is taken off
# both the reference and the copy of the netlist.
EQUIV_SCAN_OFF = sed -e '/^    scan_out,$$/d' -e 's/^ output \(\[[0-9:]*\] \)\{0,1\}scan_out;$$/ wire \1scan_out;/' $(1) > $(2) \
    && ! grep -q -x '    scan_out,' $(2) && ! grep -q -E '^ output (\[[0-9:]*\] )?scan_out;' $(2)

# Every scan flop of a stitched netlist must have its scan input connected. The checker would
# refuse an open one anyway, and this names it first.
EQUIV_SCAN_LINKED = perl -0777 -ne ' \
    my $$cells = () = /^ SDF\w+ /mg; my $$seen = 0; my @open; \
    while (/^ SDF\w+ +(\S+) +\(([^;]*)\);$$/mg) { $$seen++; push @open, $$1 unless $$2 =~ /\.SI\((?!\s*\))/ } \
    die "no scan flops in $(1)\n" unless $$cells; \
    die "read $$seen of $$cells scan flops in $(1)\n" unless $$seen == $$cells; \
    die scalar(@open) . " scan inputs open in $(1), such as $$open[0]\n" if @open; \
    print "scan flops, each with its scan input connected: $$seen\n"' $(1)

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

# $(call equiv_verdict,FOLDER,TARGET)
equiv_verdict = $(call EQUIV_RUN,$(1),job.yaml,report) || { tail -5 $(1)/report.out; exit 1; }; \
    grep -h 'Verdict:' $(1)/report.out | sed 's/^.*Verdict: //' > $(2); \
    grep -q '^EQUIVALENT (exit 0)' $(2) || { echo "no verdict of equivalence in $(1)/report.out"; exit 1; }; \
    cat $(2)

# $(call equiv_planted_verdict,FOLDER,OUTPUT PORT,TARGET[,JOB]): exit 1 and a difference at the port
equiv_planted_verdict = $(call EQUIV_RUN,$(1),$(or $(4),planted).yaml,$(or $(4),planted)); status=$$?; \
    if [ $$status -ne 1 ]; then tail -5 $(1)/$(or $(4),planted).out; echo "self-test: exit $$status where a difference (1) was due"; exit 1; fi; \
    grep -h -E 'Found difference for|Verdict:' $(1)/$(or $(4),planted).out | sed 's/^.*\] //' > $(3); \
    grep -q -x -F 'Found difference for PO: $(2) (index 0)' $(3) || { echo "self-test: no difference at $(2)"; exit 1; }; \
    cat $(3)

# slice
SLICE_EQUIV ?= $(SLICE)/equiv
SLICE_EQUIV_DB ?= $(SLICE)/final.odb
SLICE_EQUIV_NETLIST ?= $(SLICE_EQUIV)/layout.v
SLICE_EQUIV_HINTS ?= $(SLICE)/synth_stages
SLICE_EQUIV_RTL ?= $(SLICE_RTL)

slice-equiv: $(SLICE_EQUIV)/verdict.txt
slice-equiv-self-test: $(SLICE_EQUIV)/planted_verdict.txt

$(SLICE_EQUIV)/equiv.stamp: $(SLICE_EQUIV_RTL) $(SLICE_EQUIV_DB) $(SLOW_LIBS) tools/equiv.mk tools/equiv/lutx_slice.yaml FORCE
	$(call stamp,$(EQUIV_VERSION) $(SYNTH_VERSION) $(PNR_VERSION) threads=$(THREADS) layout=$(SLICE_EQUIV_DB))

$(SLICE_EQUIV)/layout.v: $(SLICE_EQUIV)/equiv.stamp
	$(call EQUIV_NETLIST,$(SLICE_EQUIV_DB),$@,$(SLICE_EQUIV)/layout.log)

$(SLICE_EQUIV)/in/netlist.v: $(SLICE_EQUIV_NETLIST)
	mkdir -p $(@D)
	$(call EQUIV_SCAN_LINKED,$<)
	$(call EQUIV_SCAN_OFF,$<,$@)

$(SLICE_EQUIV)/in/reference.v: $(SLICE_EQUIV)/equiv.stamp
	mkdir -p $(@D)
	$(call EQUIV_REF,lutx_slice,$@,$(SLICE_EQUIV)/reference.log,,$(SLICE_EQUIV_RTL))

$(SLICE_EQUIV)/job.yaml: $(SLICE_EQUIV)/equiv.stamp
	$(call equiv_job,lutx_slice,netlist.v,report,$(SLICE_EQUIV_HINTS)) > $@

$(SLICE_EQUIV)/verdict.txt: $(SLICE_EQUIV)/in/netlist.v $(SLICE_EQUIV)/in/reference.v $(SLICE_EQUIV)/job.yaml
	$(call equiv_verdict,$(SLICE_EQUIV),$@)

# self-test: the buffer of rs_valid is fed a constant, and the proof must find the difference
$(SLICE_EQUIV)/in/planted.v: $(SLICE_EQUIV)/in/netlist.v
	perl -0pe 's/\.A\([^()]*\)(,\s*\.Y\(rs_valid\)\))/.A(1\x27b0)$$1/ or die "no buffer drives rs_valid\n"' $< > $@
	! cmp -s $< $@

$(SLICE_EQUIV)/planted.yaml: $(SLICE_EQUIV)/equiv.stamp
	$(call equiv_job,lutx_slice,planted.v,planted,$(SLICE_EQUIV_HINTS)) > $@

$(SLICE_EQUIV)/planted_verdict.txt: $(SLICE_EQUIV)/in/planted.v $(SLICE_EQUIV)/in/reference.v $(SLICE_EQUIV)/planted.yaml
	$(call equiv_planted_verdict,$(SLICE_EQUIV),rs_valid,$@)

# top, routed, with the slices as boxes declared by their RTL
TOP_EQUIV ?= $(TOP)/equiv
TOP_EQUIV_DB ?= $(TOP)/final.odb
TOP_EQUIV_NETLIST ?= $(TOP_EQUIV)/layout.v
TOP_EQUIV_RTL ?= $(TOP_RTL) rtl/lutx_slice.sv
TOP_EQUIV_TIE_SCAN ?= no

top-equiv: $(TOP_EQUIV)/verdict.txt
top-equiv-self-test: $(TOP_EQUIV)/planted_verdict.txt $(TOP_EQUIV)/scan_read_verdict.txt

# the placed top, whose flops are not stitched yet, in a folder of its own
TOP_EQUIV_PLACED ?= $(TOP)/equiv_placed
TOP_EQUIV_PLACED_DB ?= $(TOP)/place.odb

top-equiv-placed:
	$(MAKE) --no-print-directory top-equiv TOP_EQUIV=$(TOP_EQUIV_PLACED) TOP_EQUIV_DB=$(TOP_EQUIV_PLACED_DB) TOP_EQUIV_TIE_SCAN=yes

$(TOP_EQUIV)/equiv.stamp: $(TOP_EQUIV_RTL) $(TOP_EQUIV_DB) $(SLOW_LIBS) tools/equiv.mk tools/equiv/lutx_top.yaml FORCE
	$(call stamp,$(EQUIV_VERSION) $(SYNTH_VERSION) $(PNR_VERSION) threads=$(THREADS) layout=$(TOP_EQUIV_DB) \
	    tie_scan=$(TOP_EQUIV_TIE_SCAN))

$(TOP_EQUIV)/layout.v: $(TOP_EQUIV)/equiv.stamp
	$(call EQUIV_NETLIST,$(TOP_EQUIV_DB),$@,$(TOP_EQUIV)/layout.log)

# Before stitching the checker would refuse the open scan inputs, so the placed top ties them
# low. They are read only while scan_en is high.
EQUIV_TIE_SCAN = perl -0777 -pe ' \
    s/^( SDF\w+ [^;]*?)\)\);$$/my $$cell = $$1; $$cell =~ m{\.SI\(} ? "$$cell));" : do { $$tied++; "$$cell),\n    .SI(1\x27b0));" }/gme; \
    END { print STDERR "open scan inputs tied low: ", $$tied // 0, "\n" }' $(1) > $(2)

# Every slice keeps its scan pins in both designs. The instances are found after a newline,
# because ^ under /m took perl minutes on the routed top.
EQUIV_SLICE_SCAN_PINS = perl -0777 -ne ' \
    my $$slices = () = /\n *lutx_slice +\S+ +\(/g; \
    my $$linked = () = /\n *lutx_slice +\S+ +\((?:(?!\);).)*?\.scan_in\(\s*[^()\s][^()]*\)(?:(?!\);).)*?\.scan_out\(\s*[^()\s][^()]*\)/gs; \
    die "scan pins connected on $$linked of $$slices slices in $(1)\n" unless $$slices && $$linked == $$slices; \
    print "slices, each with its scan pins connected: $$slices\n"' $(1)

$(TOP_EQUIV)/in/netlist.v: $(TOP_EQUIV_NETLIST) $(TOP_EQUIV)/equiv.stamp
	mkdir -p $(@D)
ifeq ($(TOP_EQUIV_TIE_SCAN),yes)
	$(call EQUIV_TIE_SCAN,$<,$@.tied)
	$(call EQUIV_SCAN_LINKED,$@.tied)
	$(call EQUIV_SLICE_SCAN_PINS,$@.tied)
	$(call EQUIV_SCAN_OFF,$@.tied,$@)
	rm -f $@.tied
else
	$(call EQUIV_SCAN_LINKED,$<)
	$(call EQUIV_SLICE_SCAN_PINS,$<)
	$(call EQUIV_SCAN_OFF,$<,$@)
endif

# The slices' scan pins and the scan inputs stay in both designs, so a functional read of any
# of them with scan_en low is found. The slices are boxes compared at their pins, and the RTL
# feeds each slice's scan_in from the top's scan_in or from the slice to its west, as the stitched
# chains do. Only the scan_out ports are taken off, because the RTL drives them from slice 3 and
# the layout from the last of the top's flops in each chain.
$(TOP_EQUIV)/in/reference.v $(TOP_EQUIV)/in/reference.v.boxes &: $(TOP_EQUIV)/equiv.stamp
	mkdir -p $(TOP_EQUIV)/in
	$(call EQUIV_REF,lutx_top,$(TOP_EQUIV)/in/reference.v,$(TOP_EQUIV)/reference.log,--blackbox lutx_slice,$(TOP_EQUIV_RTL))

# No hints: the top's synthesis stages hold the slices as cells of their timing view, which
# the checker can't read beside the slices declared by their RTL.
$(TOP_EQUIV)/job.yaml: $(TOP_EQUIV)/equiv.stamp
	$(call equiv_job,lutx_top,netlist.v,report) > $@

$(TOP_EQUIV)/verdict.txt: $(TOP_EQUIV)/in/netlist.v $(TOP_EQUIV)/in/reference.v $(TOP_EQUIV)/job.yaml \
    $(SLICE_EQUIV)/verdict.txt
	$(call equiv_verdict,$(TOP_EQUIV),$@)

# self-test: the buffer of rf_res_valid is fed a constant, and the proof must find the difference
$(TOP_EQUIV)/in/planted.v: $(TOP_EQUIV)/in/netlist.v
	perl -0pe 's/\.A\([^()]*\)(,\s*\.Y\(rf_res_valid\)\))/.A(1\x27b0)$$1/ or die "no buffer drives rf_res_valid\n"' $< > $@
	! cmp -s $< $@

$(TOP_EQUIV)/planted.yaml: $(TOP_EQUIV)/equiv.stamp
	$(call equiv_job,lutx_top,planted.v,planted) > $@

$(TOP_EQUIV)/planted_verdict.txt: $(TOP_EQUIV)/in/planted.v $(TOP_EQUIV)/in/reference.v $(TOP_EQUIV)/planted.yaml
	$(call equiv_planted_verdict,$(TOP_EQUIV),rf_res_valid,$@)

# self-test: the register of rf_res_valid reads its own scan input as data, as a scan hop that
# reached the selected side of its mux would, and the proof must find the difference
$(TOP_EQUIV)/in/scan_read.v: $(TOP_EQUIV)/in/netlist.v scripts/plant_scan_read.py
	$(PYTHON) scripts/plant_scan_read.py $< --output rf_res_valid --cell OR2x2_ASAP7_75t_R --out $@
	! cmp -s $< $@

$(TOP_EQUIV)/scan_read.yaml: $(TOP_EQUIV)/equiv.stamp
	$(call equiv_job,lutx_top,scan_read.v,scan_read) > $@

$(TOP_EQUIV)/scan_read_verdict.txt: $(TOP_EQUIV)/in/scan_read.v $(TOP_EQUIV)/in/reference.v $(TOP_EQUIV)/scan_read.yaml \
    | $(TOP_EQUIV)/planted_verdict.txt
	$(call equiv_planted_verdict,$(TOP_EQUIV),rf_res_valid,$@,scan_read)
