# The router's own count of rule violations over the whole die of a routed
# database, routing nothing: laypnr's detailed_route -check_only.
# Environment: DRC_DB (database), DRC_REPORT (violation report), and the
# routing layers MIN_ROUTING_LAYER and MAX_ROUTING_LAYER.
read_db $::env(DRC_DB)
detailed_route -check_only -output_drc $::env(DRC_REPORT) \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
set handle [open $::env(DRC_REPORT)]
set count [regexp -all -line {^violation type} [read $handle]]
close $handle
puts "ROUTER DRC: $count violations over the whole die of $::env(DRC_DB)"
