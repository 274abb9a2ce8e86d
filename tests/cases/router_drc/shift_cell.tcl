# Bad input for the router's whole-die count (make router-drc-bad): a copy of
# the routed A0 database with one logic cell moved by one site after routing,
# so that its wires no longer meet its pins. Environment: DRC_DB (in),
# BAD_DB (out).
read_db $::env(DRC_DB)
set block [ord::get_db_block]
set inst [$block findInst u_quant.amax_valid\$_DFF_P_]
if {$inst eq "NULL"} {
    error "no cell u_quant.amax_valid\$_DFF_P_ in $::env(DRC_DB)"
}
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 54}] $y
write_db $::env(BAD_DB)
