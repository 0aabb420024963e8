source flow/common.tcl
read_db $build/cts.odb
source $platform/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
set reports $build/reports

# M8 and M9 carry only the supply mesh.
set_routing_layers -signal M2-M7 -clock M4-M7

# The port budgets take as reference the register nearest the mean clock arrival when the
# constraints are read, so the built tree is estimated first. Read on bare pins, they took
# another reference than the sign-off's, and a scan input missed hold by 4.3 ps at FF in
# signoff-06 after hold repair here.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]

# DESIGN REPAIR
# Placement repaired the design with scan_en held, so its net still reaches every scan flop unbuffered.
# It is buffered here on placement estimates. With global-route parasitics, every repeater would
# send the whole net back through the router.
estimate_parasitics -placement
repair_design

# test_mode is held by case analysis in both modes, so repair leaves its net alone, although it
# runs from the south edge to the register port's reset synchronizer at the north edge (414 ps of
# slew at SS in flow-10). It is freed for one more repair, and held again for timing.
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
detailed_placement
check_placement -verbose

# GLOBAL ROUTE
# With the stock 0.25 on every layer, M4 and M6 overflowed north of the centre while M6 and M7 stayed
# under a quarter used. The supply straps already take a third of M6 and M7, so the upper layers are
# derated less. The first detailed route left most of its violations on M2 and M3, at 48% and 62%
# use, while M6 and M7 carried 19% and 8%, so M2 and M3 give up more of their tracks.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.10
pin_access
global_route -congestion_report_file $reports/congestion.rpt -congestion_iterations 50 -verbose

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
utl::teeFileBegin $reports/grt_before_repair.txt
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
utl::teeFileEnd

# REPAIR ON GLOBAL ROUTE
# Placement estimates hid slew misses of up to 146 ps on nets of 10 to 92 loads, so the design is
# repaired again on the routed lengths. scan_en is already buffered by then. The kit update adds up
# to 15% of wire capacitance, and in eco-02 it took two flop outputs of the merge window from
# within the limit to 332 ps against 320 ps at SS, so slew and capacitance keep a 15% margin.
repair_design -slew_margin 15 -cap_margin 15
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt
estimate_parasitics -global_routing

# Extraction put the routed flow-08 paths 25 ps below their global-route estimate, and the kit
# update will take more, so setup is repaired with a 40 ps margin.
repair_timing -setup -setup_margin 40 -repair_tns 100
repair_timing -hold -hold_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt
estimate_parasitics -global_routing

# Hold buffers cost a few picoseconds of setup, which a last pass wins back.
repair_timing -setup -setup_margin 40 -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_final.rpt
check_placement -verbose
estimate_parasitics -global_routing

utl::teeFileBegin $reports/grt_summary.txt
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
foreach corner {ss ff} {
    puts "worst hold $corner [format %.2f [worst_slack -min -corner $corner]]"
}
report_design_area
utl::teeFileEnd
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/grt_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/grt_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.txt

global_connect

# Detailed routing takes hours at this size, so a database that misses setup at global route stops here.
set setup [worst_slack -max]
if {$setup < -5.0} {
    write_db $build/grt_failed.odb
    error [format "setup misses by %.1f ps at global route" [expr {-$setup}]]
}
write_db $build/grt.odb
