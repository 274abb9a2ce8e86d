# The constraints of one mode as the routed block reads them, with the port
# budgets taken against its own tree, written out for the top.
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(FINAL_DB)
extract_parasitics -ext_model_file $::env(RCX_RULES)
set ::clock_tree_built 1
source $::env(MODE_SDC)
write_sdc -no_timestamp $::env(SDC_OUT)
