# tool names
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# synthesis: tools/synth.tcl reads its design from the environment that the stage exports
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) --run-record $(1).run.json $(SYNTH_SCRIPT) > $(1).log 2>&1

# layout: one script a stage, its log beside the database
PNR_RUN = $(PNR) -no_init -no_splash -exit -threads $(THREADS) $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
