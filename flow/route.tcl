source flow/common.tcl
read_db $build/grt.odb
source $platform/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
set reports $build/reports

set_flow_routing_layers
if {![grt::have_routes]} {
    error "the global-route database holds no route guides"
}

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -output_maze $build/logs/maze.log \
    -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1

set violations [detailed_route_num_drvs]
puts "router DRC violations: $violations"
if {$violations != 0} {
    write_db $build/route_failed.odb
    error "detailed routing left $violations DRC violations"
}
if {![design_is_routed -verbose]} {
    error "some nets are not routed"
}

# The kit's technology LEF carries no antenna rules, so this reports the check rather than repairs.
check_antennas -report_file $reports/route_antennas.txt
report_design_area

write_db $build/route.odb
