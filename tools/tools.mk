# tool names
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# synthesis: tools/synth.tcl reads its design from the environment that the stage exports
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) --run-record $(1).run.json $(SYNTH_SCRIPT) > $(1).log 2>&1

# layout: one script a stage, its log beside the database
# the layout tool's own commands and options, behind procedures that the top's flow calls
export LAYOUT_TOOL := tools/layout.tcl
PNR_RUN = $(PNR) -no_init -no_splash -exit -threads $(THREADS) $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }

# simulation: the file list and top come from $SIM_FILES and $SIM_TOP in the environment of the
# checks' scripts, which run these through the shell
SIM_THREADS := 3
SIM_GATES = $(SIM) sim -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --top $$SIM_TOP -f $$SIM_FILES
SIM_RTL = $(SIM) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --top $$SIM_TOP -f $$SIM_FILES
