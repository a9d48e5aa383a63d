# ECO 1 after release 1.2: the overflow-queue macros' clocks gated on the routed slice.
#
# The released RTL, bench and macro models stay as they are, so that make rebuilds release 1.2.
# The ECO's sources are a copy of them with the patches of eco/ applied in the order below.
ECO1 := $(BUILD)/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := eco/ovq_gate.patch $(wildcard eco/ovq_gate_tb.patch)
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
