source flow/common.tcl
read_db $build/place.odb
source $platform/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7
read_sdc constraints/func.sdc

# The flow leaves scan_en free, so that shift paths into SI get hold repair as well.
unset_case_analysis [get_ports scan_en]

# MACRO CLOCK PINS
# The SRAM clock pins leave the net before the tree is built, so that the builder makes no separate
# macro tree, and are hung on the register tree afterwards.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
            lappend macro_clocks $iterm
            $iterm disconnect
        }
    }
}
puts "macro clock pins taken off the clock net: [llength $macro_clocks]"

# CLOCK TREE
# Clock wires are estimated on M5, which has far less resistance than the platform's average.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# MACRO TAPS
# Each SRAM clock pin goes to the tree net nearest to it whose earliest arrival is 20 to 30 ps ahead
# of the mean arrival at the flops, which covers the SRAMs' flat 50 ps hold.
proc fast_arrival {pin} {
    set earliest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise min]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ ff \S+ clk \^ \(clock prop} [$path tag]]} {
            set time [expr {[$path arrival] * 1e12}]
            if {$earliest eq "" || $time < $earliest} {
                set earliest $time
            }
        }
    }
    $paths finish
    return $earliest
}

report_wns
set flop_times {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set time [fast_arrival $pin]
    if {$time ne ""} {
        lappend flop_times $time
    }
}
set mean [expr {[tcl::mathop::+ {*}$flop_times] / [llength $flop_times]}]
puts [format "mean clk arrival at the flops, fast corner: %.1f ps" $mean]

# A tap must not sit behind a clock gate.
proc ungated {inst} {
    while {1} {
        set net [[$inst findITerm A] getNet]
        if {[llength [$net getBTerms]] > 0} {
            return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
        }
        set inst ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
            }
        }
        if {$inst eq "" || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            return 0
        }
    }
}

set taps {}
foreach net [$block getNets] {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {![string match clkbuf* [$driver getName]] || ![ungated $driver]} continue
        set time [fast_arrival [get_pins [$driver getName]/[[$iterm getMTerm] getName]]]
        if {$time ne ""} {
            lappend taps [list $net $time $driver]
        }
    }
}

foreach iterm $macro_clocks {
    set box [$iterm getBBox]
    set best ""
    set best_distance 1e12
    foreach tap $taps {
        lassign $tap net time driver
        set ahead [expr {$mean - $time}]
        if {$ahead < 20 || $ahead > 30} continue
        set driver_box [$driver getBBox]
        set distance [expr {abs([$driver_box xMin] - [$box xMin]) + abs([$driver_box yMin] - [$box yMin])}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
            set best_ahead $ahead
        }
    }
    if {$best eq ""} {
        error "no tree net 20 to 30 ps ahead of the flops for [[$iterm getInst] getName]"
    }
    $iterm connect $best
    puts [format "%s/%s on %s, %.1f ps ahead" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [$best getName] $best_ahead]
}
estimate_parasitics -placement

# TIMING REPAIR
# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
set reports $build/reports
report_clock_skew > $reports/cts_skew.txt
report_clock_latency > $reports/cts_latency.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/cts_hold.txt
utl::teeFileBegin $reports/cts_summary.txt
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_design_area
utl::teeFileEnd

# SUPPLY PINS
global_connect
set open_supply 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supply
        }
    }
}
if {$open_supply > 0} {
    error "$open_supply supply pins are on no net"
}

write_db $build/cts.odb
