source flow/common.tcl
read_db $build/route.odb
source $platform/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set reports $build/reports

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# EXTRACTED TIMING
# The repair starts from the parasitics that sign-off extracts, with the same rules. Extraction
# annotates one corner, so both read its SPEF.
define_process_corner -ext_model_index 0 X
proc extract_both_corners {file} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $file
    foreach corner {ss ff} {
        read_spef -corner $corner $file
    }
}
extract_both_corners $build/eco_before.spef

proc report_eco {file} {
    utl::teeFileBegin $file
    report_wns
    report_tns
    report_worst_slack -max
    report_worst_slack -min
    foreach corner {ss ff} {
        puts "worst hold $corner [format %.2f [worst_slack -min -corner $corner]]"
    }
    report_design_area
    utl::teeFileEnd
}
report_eco $reports/eco_before.txt

# REPAIR
# Cells that the repair adds, resizes or moves lose their wires, and only those nets are routed
# again. The margins cover nets whose new wires are estimated until they are routed.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The global router of this session gets the global-route stage's layer adjustments.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.10
global_route -start_incremental

# Rebuffering builds its trees from each net's global route, and a fresh session lacks some of
# them (RSZ-0074 on a 31-pin net of flow-09), so setup is repaired by sizing, Vt and pin swaps.
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffering -skip_gate_cloning
repair_timing -hold -hold_margin 5

# Cells that kept their master and place are locked while the new and resized ones are legalized,
# so that the fewest nets lose their wires.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
puts "ECO: [dict size $touched] nets to route again"
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
# Routed wires fill the gcells that the incremental router sees, so a little overflow is left to
# the detailed router, which is the judge of the result.
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_eco.rpt

detailed_route -output_drc $reports/eco_drc.rpt -output_maze $build/logs/eco_maze.log \
    -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
puts "router DRC violations: $violations"
if {$violations != 0} {
    write_db $build/eco_failed.odb
    error "the ECO route left $violations DRC violations"
}
if {![design_is_routed -verbose]} {
    error "some nets are not routed"
}
check_antennas -report_file $reports/eco_antennas.txt

# EXTRACTED TIMING AFTER THE ECO
extract_both_corners $build/eco_after.spef
report_eco $reports/eco_after.txt

write_db $build/eco.odb
