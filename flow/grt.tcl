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

# SRAM CLOCK TRIM
# The clock-tree estimate places each SRAM's clock pins within about 9 ps of their offset at
# global route, more than half the window of 20 to 30 ps ahead of the mean at FF (flow-13). The
# buffer beside each SRAM is therefore sized again on global-route parasitics, every size tried
# under a fresh estimate, and where that leaves a pin more than 3 ps from the aim, the first
# buffer of its branch as well. It is done before hold repair sees the SRAM inputs. The router's
# incremental mode stays open over the swaps, and a placement estimate clears the swapped nets
# before legalization, or the next repair stops on EST-0104 (inconsistent parasitics state).
source flow/clock_arrival.tcl
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
            dict lappend sram_clocks $inst $iterm
        }
    }
}
set last_buffers {}
set first_buffers {}
dict for {inst pins} $sram_clocks {
    set driver ""
    foreach iterm [[[lindex $pins 0] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    set first [$block findInst [$inst getName]_clock_buffer]
    if {$driver eq "" || $first eq "NULL" || ![string match [$inst getName]_clock_buffer* [$driver getName]]} {
        error "[$inst getName] has no clock branch of its own"
    }
    dict set last_buffers $inst $driver
    dict set first_buffers $inst $first
}

# Repair and the incremental routes after the trim put the pins about 3.5 ps further ahead in
# flow-13, so the trim aims 22 ps ahead to end global route near 25.
set target [expr {[mean_flop_arrival] - 22.0}]
set trim_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
    BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# Each given buffer takes every size in turn and keeps the one that puts its SRAM nearest the aim.
proc trim_buffers {buffers} {
    set size_arrivals {}
    dict for {inst buffer} $buffers {
        dict set size_arrivals $inst [dict create [[$buffer getMaster] getName] \
            [sram_arrival [dict get $::sram_clocks $inst]]]
    }
    foreach size $::trim_sizes {
        dict for {inst buffer} $buffers {
            $buffer swapMaster [[ord::get_db] findMaster $size]
        }
        estimate_parasitics -global_routing
        dict for {inst buffer} $buffers {
            dict set size_arrivals $inst $size [sram_arrival [dict get $::sram_clocks $inst]]
        }
    }
    set errors {}
    dict for {inst buffer} $buffers {
        set best ""
        set best_error 1e12
        dict for {size arrival} [dict get $size_arrivals $inst] {
            set error [expr {abs($arrival - $::target)}]
            if {$error < $best_error} {
                set best $size
                set best_error $error
            }
        }
        $buffer swapMaster [[ord::get_db] findMaster $best]
        dict set errors $inst $best_error
    }
    estimate_parasitics -global_routing
    return $errors
}

global_route -start_incremental
set errors [trim_buffers $last_buffers]
set missing {}
dict for {inst error} $errors {
    if {$error > 3.0} {
        dict set missing $inst [dict get $first_buffers $inst]
    }
}
if {[dict size $missing] > 0} {
    trim_buffers $missing
}
set trim_report [open $reports/grt_sram_clocks.txt w]
puts $trim_report [format "aim %.1f ps at FF, 22 ps ahead of the mean on global-route estimates" $target]
dict for {inst pins} $sram_clocks {
    set line [format "%-40s %6.1f ps from the aim, %s then %s" [$inst getName] \
        [expr {[sram_arrival $pins] - $target}] [[[dict get $first_buffers $inst] getMaster] getName] \
        [[[dict get $last_buffers $inst] getMaster] getName]]
    puts $line
    puts $trim_report $line
}
close $trim_report
estimate_parasitics -placement
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_sram_trim.rpt
estimate_parasitics -global_routing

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
