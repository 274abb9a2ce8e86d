# A database from a DEF and the library's LEFs, for the B1 change, whose
# spliced DEF is its layout. Environment: LEF_FILES, DEF_IN, ODB_OUT.
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_IN)
write_db $::env(ODB_OUT)
