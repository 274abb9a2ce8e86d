lassign $argv out_dir lib_dir macro_lib_dir lanes kind rtl_dir sdc macros
if {$rtl_dir eq ""} {
    set rtl_dir rtl
}
if {$sdc eq ""} {
    set sdc constraints/flow.sdc
}
# the memories, A0's three unless a comma-separated list is given (F0)
if {$macros eq ""} {
    set macros {fakeram_256x64 fakeram_256x128 fakeram7_256x32}
} else {
    set macros [split $macros ,]
}
set_thread_count 4

# slow corner, RVT first: the first library sets the units (ps, fF)
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_*.lib]] 0]
    }
}
foreach macro $macros {
    read_liberty $macro_lib_dir/$macro.lib
}

# DFFHQx4 has no scan twin, so flops map to DFFHQN for the scan swap.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF* ICG*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# registers as written, for the rtl check and the scan count
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# A second build for the count by unit keeps the modules' borders for the
# names alone and optimizes across them; the flow takes the flat netlist.
if {$kind eq "units"} {
    set_keep_hierarchy -all -across
}

read_rtl -top nbu -parameter LANES=$lanes {*}[lsort [glob $rtl_dir/*.sv]]
read_sdc -read_dir /opt/signoff $sdc

if {$kind eq "units"} {
    synthesize -effort medium
    report_results > $out_dir/results.txt
    write_netlist -flat -paths $out_dir/nbu.v
    exit
}
synthesize -effort medium -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_design_area > $out_dir/area.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 40 -group_path_count 40 > $out_dir/paths.txt
report_wns > $out_dir/wns.txt
report_tns > $out_dir/tns.txt
write_register_record $out_dir/registers.txt
write_netlist $out_dir/nbu.v
