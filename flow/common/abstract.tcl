foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(INPUT_DB)
write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
