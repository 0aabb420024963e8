source flow/common.tcl
read_db $build/cts.odb
source $platform/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
set reports $build/reports

set_flow_routing_layers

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

# SCAN-OUT BUFFERS
# Stitching puts the buffer of a tied scan_out port at its pin. Chain 3 ends at a merge window
# flop north of the stripe table row, so its SDFHx1 drove 97 um of wire to that buffer, which no
# repair here ever saw as a miss: 305 ps of slew at SS after extraction in flow-16 and 328 ps
# after the kit update. A buffer more than 40 um from the flop that feeds it moves beside the
# flop and drives the long wire itself.
set block [ord::get_db_block]
for {set chain 0} {$chain < 8} {incr chain} {
    set buffer [$block findInst scan_out${chain}_buffer]
    if {$buffer eq "NULL"} continue
    foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
        if {![$iterm isOutputSignal] || ![string match SDFH* [[[$iterm getInst] getMaster] getName]]} continue
        lassign [[$iterm getInst] getLocation] x y
        lassign [$buffer getLocation] buffer_x buffer_y
        if {abs($x - $buffer_x) + abs($y - $buffer_y) > 40000} {
            $buffer setLocation $x $y
            puts [format "scan_out%d buffer moved from (%.1f, %.1f) to the flop at (%.1f, %.1f)" $chain \
                [expr {$buffer_x / 1000.0}] [expr {$buffer_y / 1000.0}] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
        }
    }
}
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
# under a fresh estimate, and where that leaves a pin more than 1.5 ps from the aim, the first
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

# Routing moves each SRAM's pins by up to 8 ps either way from this figure, differently for each
# SRAM, so every SRAM aims at the middle of the window here, and the trim on the routed and
# extracted database corrects what routing moved.
set mean [mean_flop_arrival]
set window_middle 25.0

# The branch wire runs from the first buffer to the SRAM's clock pins.
set targets {}
dict for {inst pins} $sram_clocks {
    set first_box [[dict get $first_buffers $inst] getBBox]
    set pin_box [[lindex $pins 0] getBBox]
    set length [expr {abs([$first_box xMin] - [$pin_box xMin]) + abs([$first_box yMin] - [$pin_box yMin])}]
    dict set targets $inst [expr {$mean - $window_middle}]
    dict set branch_lengths $inst $length
}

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
            set error [expr {abs($arrival - [dict get $::targets $inst])}]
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

# A pin left more than 1.5 ps from its aim takes its first buffer through the sizes as well, and
# then its last buffer again under the first's new size.
# Started without a file name, the router's incremental mode writes its congestion report under
# an unprintable name in the working folder (flow-29).
global_route -start_incremental -congestion_report_file $reports/grt_incremental.rpt
set errors [trim_buffers $last_buffers]
set missing {}
dict for {inst error} $errors {
    if {$error > 1.5} {
        dict set missing $inst [dict get $first_buffers $inst]
    }
}
if {[dict size $missing] > 0} {
    set errors [trim_buffers $missing]
    set again {}
    dict for {inst error} $errors {
        if {$error > 1.5} {
            dict set again $inst [dict get $last_buffers $inst]
        }
    }
    if {[dict size $again] > 0} {
        trim_buffers $again
    }
}
set trim_report [open $reports/grt_sram_clocks.txt w]
puts $trim_report [format "mean clk arrival at the flops %.1f ps at FF on global-route estimates" $mean]
dict for {inst pins} $sram_clocks {
    set target [dict get $targets $inst]
    set line [format "%-40s aim %4.1f ps ahead, %6.1f ps from the aim, branch %5.1f um, %s then %s" [$inst getName] \
        [expr {$mean - $target}] [expr {[sram_arrival $pins] - $target}] [expr {[dict get $branch_lengths $inst] / 1000.0}] \
        [[[dict get $first_buffers $inst] getMaster] getName] [[[dict get $last_buffers $inst] getMaster] getName]]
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
# repaired again on the routed lengths. scan_en is already buffered by then. The base must keep
# every slew within 278 ps extracted, so that the kit update's 15% of wire capacitance leaves it
# under 320 ps. Global-route estimates fall short of the extracted slew by a factor of up to 1.37
# on 99% of the nets over 150 ps (1.54 at most, flow-20), and net11939 went from 218.6 ps here to
# 306.8 ps routed with its 25% margin. Slew therefore keeps 278 / 1.37 = 203 ps here, a 36%
# margin. The routed-database stage lists what still ends over 278 ps, and the kit-update ECO
# splits any net that the update takes over 320 ps. Capacitance keeps its 15% (worst 16.2 fF of
# 23.0 fF routed).
repair_design -slew_margin 36 -cap_margin 15
global_route -start_incremental -congestion_report_file $reports/grt_incremental.rpt
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt
estimate_parasitics -global_routing

# The port budgets take the register nearest the mean clock arrival as reference, so they are
# read again on global-route parasitics. Read on placement estimates only, they took a reference
# whose early arrival at FF was 16.7 ps later than the sign-off's in flow-18, and two input ports
# that hold repair here left at +10.7 and +11.8 ps missed hold by 2.5 and 0.7 ps routed.
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]

# Extraction put the routed flow-08 paths 25 ps below their global-route estimate, and the kit
# update will take more, so setup is repaired with a 40 ps margin.
repair_timing -setup -setup_margin 40 -repair_tns 100

# Which register is nearest the mean still changes between global route and extraction, and
# its early arrival at FF moved by 16.7 ps in flow-18. Core-clock input ports therefore take
# 17 ps more hold margin in this repair, and the budgets are read again afterwards.
set core [at_mean_arrival clk]
set core_inputs [get_ports {host_desc_valid host_desc_data[*] host_cpl_ready rail_cmd_ready[*] rail_cpl_valid[*]
    rail_cpl_data[*] status_rail_up[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -min -17 $core_inputs
repair_timing -hold -hold_margin 10
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
global_route -start_incremental -congestion_report_file $reports/grt_incremental.rpt
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt
estimate_parasitics -global_routing

# Hold buffers cost a few picoseconds of setup, which a last pass wins back.
repair_timing -setup -setup_margin 40 -repair_tns 100
global_route -start_incremental -congestion_report_file $reports/grt_incremental.rpt
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_final.rpt
check_placement -verbose

# CLOCK LAYERS
# After the incremental passes above, two SRAM branch nets of flow-27's probe lay on M4 and M5,
# where a full route of the same clock tree puts them on M6 and M7. The stage therefore ends
# with a full route of the finished netlist. That route's extra iterations, which clear overflow,
# reroute nets in 3D on every layer whatever their range, and left up to three branch nets with
# 50 to 112 um on M2 to M5 (flow-27 and the probe after it). A first route without them gives
# every branch its layer-assigned guides, on M6 and M7 but for the pin stacks, and a branch that
# the full route leaves with more than 10 um below M6 takes those guides instead. The first route
# is given a report file, because with congestion left it otherwise writes one under a name of
# unprintable characters in the working folder.
proc branch_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {![string match *_macro_clock* [$net getName]]} continue
        set to_buffers 1
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set to_buffers 0
            }
        }
        if {$to_buffers} {
            lappend nets $net
        }
    }
    return $nets
}

proc guides_below_m6 {net} {
    set low 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        if {[[$guide getLayer] getName] in {M2 M3 M4 M5}} {
            set low [expr {$low + max([$box dx], [$box dy]) / 1000.0}]
        }
    }
    return $low
}

global_route -congestion_iterations 0 -allow_congestion -congestion_report_file $reports/congestion_layer_assigned.rpt
set layer_assigned {}
foreach net [branch_nets] {
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    dict set layer_assigned [$net getName] $guides
}

global_route -congestion_report_file $reports/congestion_full.rpt -congestion_iterations 50
set low_branches 0
foreach net [branch_nets] {
    set low [guides_below_m6 $net]
    if {$low <= 10.0} continue
    $net clearGuides
    foreach guide [dict get $layer_assigned [$net getName]] {
        lassign $guide layer via_layer x_min y_min x_max y_max congested to_term jumper
        set new [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x_min $y_min $x_max $y_max] $congested]
        $new setIsConnectedToTerm $to_term
        $new setIsJumper $jumper
    }
    set left [guides_below_m6 $net]
    puts [format "SRAM branch net %s: %.1f um of guides below M6 after the full route, %.1f um with the first route's guides" \
        [$net getName] $low $left]
    if {$left > 10.0} {
        incr low_branches
    }
}
puts "SRAM branch nets with guides below M6: $low_branches"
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
