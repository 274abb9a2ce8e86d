read_db $::env(DRC_DB)
detailed_route -check_only -output_drc $::env(DRC_REPORT) \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
set handle [open $::env(DRC_REPORT)]
set count [regexp -all -line {^violation type} [read $handle]]
close $handle
puts "ROUTER DRC: $count violations over the whole die of $::env(DRC_DB)"
