# The B1 change's layout is its spliced DEF, so its database is read back
# from that DEF.
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_IN)
write_db $::env(ODB_OUT)
