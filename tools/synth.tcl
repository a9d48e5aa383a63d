set top $::env(DESIGN)
set out $::env(OUT_DIR)

set_thread_count $::env(THREADS)

# the first library sets the units, so the lvt cells come first and the macros last
read_liberty {*}$::env(SLOW_LIBS)
read_lef {*}$::env(LEF_FILES)

set_dont_use $::env(DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# registers keep their names and polarity, so the rtl check and equivalence can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {[info exists ::env(BLACKBOXES)]} {
    foreach box $::env(BLACKBOXES) {
        read_rtl -blackbox $box
    }
}
read_rtl -top $top {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SIGNOFF_HOME) $::env(SDC_FILE)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/synth_stages

report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_checks -path_count 20 -format end > $out/synth_paths.txt
write_register_record -flat $out/synth_registers.tsv
write_netlist -flat $out/synth.v
