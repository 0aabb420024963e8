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
# The SRAM views carry a flat 50 ps hold on every input, so their clock is tapped one buffer stage
# ahead of the flops around them. Arrivals are those of a rising clk edge at FF, in ps.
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

# Each SRAM gets its own clock buffer beside its clock pins, because two 25 fF pins would slow a
# leaf net and its flops. The buffer takes its input two buffer stages above the nearest ungated
# leaf. With the SRAM's own buffer and its 50 fF load, the pins then see the clock about one stage
# ahead of the flops around them.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set leaves [lmap tap $taps {
    lassign $tap net time driver
    expr {[string match clkbuf_leaf* [$driver getName]] ? $driver : [continue]}
}]
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set sram_clocks {}
foreach iterm $macro_clocks {
    dict lappend sram_clocks [$iterm getInst] $iterm
}
dict for {inst pins} $sram_clocks {
    set box [[lindex $pins 0] getBBox]
    set nearest ""
    set nearest_distance 1e12
    foreach leaf $leaves {
        set leaf_box [$leaf getBBox]
        set distance [expr {abs([$leaf_box xMin] - [$box xMin]) + abs([$leaf_box yMin] - [$box yMin])}]
        if {$distance < $nearest_distance} {
            set nearest $leaf
            set nearest_distance $distance
        }
    }
    dict set nearest_leaf $inst $nearest
    set parent [driver_of [[$nearest findITerm A] getNet]]
    set grandparent [driver_of [[$parent findITerm A] getNet]]
    set tap [[$grandparent findITerm A] getNet]

    set name [$inst getName]
    set buffer [odb::dbInst_create $block $buffer_master ${name}_clock_buffer]
    set net [odb::dbNet_create $block ${name}_clock]
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $tap
    foreach iterm $pins {
        $iterm connect $net
    }
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
}
estimate_parasitics -placement
report_wns

# Arrival at the SRAM clock pins against the flops on the nearest leaf
set report [open $build/reports/cts_sram_clocks.txt w]
dict for {inst pins} $sram_clocks {
    set name [$inst getName]/[[[lindex $pins 0] getMTerm] getName]
    set local {}
    foreach iterm [[[[dict get $nearest_leaf $inst] findITerm Y] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend local [fast_arrival [get_pins [[$iterm getInst] getName]/CLK]]
        }
    }
    set flops [expr {[tcl::mathop::+ {*}$local] / [llength $local]}]
    set line [format "%-48s %6.1f ps ahead of its leaf's flops, %6.1f ps of the mean" $name \
        [expr {$flops - [fast_arrival [get_pins $name]]}] [expr {$mean - [fast_arrival [get_pins $name]]}]]
    puts $line
    puts $report $line
}
close $report

# TIMING REPAIR
# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
estimate_parasitics -placement

# Hold buffers cost a few picoseconds of setup, which a last pass wins back.
repair_timing -setup -repair_tns 100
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
