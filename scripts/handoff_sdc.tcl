foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(INPUT_DB)
read_spef $::env(SPEF)

# The constraints count the port budgets from a register near the mean clock arrival, which
# they find through the sign-off's procedures. Written out after the routed tree, the reference
# is a plain pin, so the file stands without them.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc -no_timestamp $::env(SDC_OUT)
