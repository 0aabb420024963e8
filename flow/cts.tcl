source flow/common.tcl
read_db $build/place.odb
source $platform/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
set_flow_routing_layers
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
# The tree is built on M5 wire estimates, as before. The trunk and the SRAM branches route on M6
# and M7 (common.tcl), so the SRAM taps below and the repair are estimated on M6. On flow-26's
# global-route database, M6 estimates put every SRAM 0 to 3.6 ps less far ahead of the mean than
# the global-route figure, M5 estimates from 9.5 ps less to 4.3 ps further ahead.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M6
estimate_parasitics -placement

# MACRO TAPS
# The SRAM views carry a flat 50 ps hold on every input, so their clock is tapped one buffer stage
# ahead of the flops around them.
source flow/clock_arrival.tcl

report_wns
set mean [mean_flop_arrival]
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

# Each SRAM gets its own branch of clock buffers, because two 25 fF pins would slow a leaf net and
# its flops. The first buffer sits at the tap net's pin nearest the SRAM, so that the tap net and
# the flops under it see one buffer input only, and the last sits beside the SRAM's clock pins,
# because 100 um of M5 in front of 50 fF of pins costs about 110 ps. The last is a BUFx12f, which
# global route showed 13 to 17 ps faster than a BUFx4 into those pins. The branch nets are marked
# as clock nets, so that they route on the clock layers and repair leaves them alone. As signal
# nets they came 15 to 20 ps later at global route than on placement estimates. In flow-12 the branch wire
# hung on the tap net and moved the mean of the registers later, which raised the port skew from
# 38.6 to 58.4 ps at SS. The tree's levels lie 18 to 28 ps apart, more than the window, so a
# third buffer is the other step of delay, and the first buffer's drive takes up the rest.
set window_low 20.0
set window_high 30.0
# Global route moves the branches and the register tree by about the same amount, 23 to 28 ps
# later than the placement estimate at FF, so the branches keep their estimated offsets (within
# 5 ps in flow-13's first tries) and the aim is the middle of the window. The flow-12 branches,
# whose long wire hung on the tree's own net, had kept their estimated arrival while the mean
# moved, and came 23 to 46 ps ahead.
set target [expr {$mean - ($window_low + $window_high) / 2}]

# A tap's distance is to the nearest pin on its net, where the first buffer goes.
proc nearest_pin {net box} {
    set best ""
    set best_distance 1e12
    foreach iterm [$net getITerms] {
        set pin_box [[$iterm getInst] getBBox]
        set distance [expr {abs([$pin_box xMin] - [$box xMin]) + abs([$pin_box yMin] - [$box yMin])}]
        if {$distance < $best_distance} {
            set best [list $distance [$pin_box xMin] [$pin_box yMin]]
            set best_distance $distance
        }
    }
    return $best
}

# Branch delay model at FF: 15 ps a buffer and the Elmore delay of the M6 wire between the first
# two buffers (0.0011 ps/um2 of length squared), plus a correction measured on each branch.
proc branch_delay {distance stages} {
    set length [expr {$distance / 1000.0}]
    return [expr {15.0 * $stages + 0.0011 * $length * $length}]
}

# A choice is a tap and a number of buffers. The search widens only where no nearby choice comes
# within 6 ps of the aim. The last step reaches the trunk from an SRAM in a corner of the die,
# where the leaves and the lower levels arrive too late for any branch. A repeater halfway along
# a wire of that length gained nothing at global route, so such a branch keeps two or three buffers.
proc pick_tap {taps box correction} {
    set best ""
    set best_error 1e12
    foreach reach {40000 80000 120000 160000} {
        foreach tap $taps {
            lassign $tap net time driver
            set distance [lindex [nearest_pin $net $box] 0]
            if {$distance > $reach} continue
            foreach stages {2 3} {
                set arrival [expr {$time + [branch_delay $distance $stages] + $correction}]
                set error [expr {abs($arrival - $::target)}]
                if {$error < $best_error} {
                    set best [list $tap $stages]
                    set best_error $error
                }
            }
        }
        if {$best_error < 6.0} break
    }
    return [list $best $best_error]
}

proc remove_branch {inst} {
    set block [ord::get_db_block]
    set name [$inst getName]
    foreach suffix {_clock_buffer _clock_buffer_1 _clock_buffer_2} {
        set buffer [$block findInst $name$suffix]
        if {$buffer ne "NULL"} {
            odb::dbInst_destroy $buffer
        }
    }
    foreach suffix {_clock _clock_1 _clock_2} {
        set net [$block findNet $name$suffix]
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
}

proc build_branch {inst pins tap stages master} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set tap_net [lindex $tap 0]
    set box [[lindex $pins 0] getBBox]
    lassign [nearest_pin $tap_net $box] distance x y

    set first [odb::dbInst_create $block $master ${name}_clock_buffer]
    [$first findITerm A] connect $tap_net
    $first setLocation $x $y
    $first setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$first findITerm Y] connect $net

    for {set stage 1} {$stage < $stages} {incr stage} {
        set size BUFx4_ASAP7_75t_L
        if {$stage == $stages - 1} {
            set size BUFx12f_ASAP7_75t_L
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $size] ${name}_clock_buffer_$stage]
        [$buffer findITerm A] connect $net
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_clock_$stage]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
    }
    foreach iterm $pins {
        $iterm connect $net
    }
}

proc tap_arrival {tap} {
    sta::worst_slack_cmd max
    set driver [lindex $tap 2]
    fast_arrival [get_pins [$driver getName]/Y]
}

set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set sram_clocks {}
foreach iterm $macro_clocks {
    dict lappend sram_clocks [$iterm getInst] $iterm
}
set sram_taps {}
set corrections {}
dict for {inst pins} $sram_clocks {
    lassign [pick_tap $taps [[lindex $pins 0] getBBox] 0.0] choice error
    if {$choice eq ""} {
        error "no ungated clock net within 160 um of [$inst getName]"
    }
    lassign $choice tap stages
    build_branch $inst $pins $tap $stages $buffer_master
    dict set sram_taps $inst $choice
    dict set corrections $inst 0.0
}
estimate_parasitics -placement
report_wns

# Up to three more passes measure each branch against the model and rebuild a branch that misses
# the aim by more than 4 ps where another choice comes at least 4 ps nearer.
for {set pass 1} {$pass <= 3} {incr pass} {
    set measured {}
    dict for {inst pins} $sram_clocks {
        lassign [dict get $sram_taps $inst] tap stages
        set arrival [sram_arrival $pins]
        set distance [lindex [nearest_pin [lindex $tap 0] [[lindex $pins 0] getBBox]] 0]
        set model [expr {[tap_arrival $tap] + [branch_delay $distance $stages]}]
        dict set corrections $inst [expr {$arrival - $model}]
        dict set measured $inst $arrival
    }
    set moved 0
    dict for {inst pins} $sram_clocks {
        set arrival [dict get $measured $inst]
        set error [expr {abs($arrival - $target)}]
        if {$error <= 4.0} continue
        lassign [pick_tap $taps [[lindex $pins 0] getBBox] [dict get $corrections $inst]] choice new_error
        if {$choice eq [dict get $sram_taps $inst] || $new_error > $error - 4.0} continue
        lassign [dict get $sram_taps $inst] old_tap old_stages
        lassign $choice tap stages
        remove_branch $inst
        build_branch $inst $pins $tap $stages $buffer_master
        puts [format "pass %d: %s moved from %s (%d buffers) to %s (%d buffers), %.1f ps from the aim before, %.1f ps expected" \
            $pass [$inst getName] [[lindex $old_tap 2] getName] $old_stages [[lindex $tap 2] getName] \
            $stages [expr {$arrival - $target}] $new_error]
        dict set sram_taps $inst $choice
        incr moved
    }
    if {$moved == 0} break
    estimate_parasitics -placement
    report_wns
}

# A new size changes the parasitics of both nets of the first buffer, so every first buffer takes
# each size in turn under a fresh estimate, and then keeps the one nearest the target.
set buffer_sizes {BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
    BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
proc size_first_buffers {insts} {
    set block [ord::get_db_block]
    set size_arrivals {}
    foreach size $::buffer_sizes {
        foreach inst $insts {
            [$block findInst [$inst getName]_clock_buffer] swapMaster [[ord::get_db] findMaster $size]
        }
        estimate_parasitics -placement
        foreach inst $insts {
            dict set size_arrivals $inst $size [sram_arrival [dict get $::sram_clocks $inst]]
        }
    }
    foreach inst $insts {
        set best ""
        set best_error 1e12
        dict for {size arrival} [dict get $size_arrivals $inst] {
            set error [expr {abs($arrival - $::target)}]
            if {$error < $best_error} {
                set best $size
                set best_error $error
            }
        }
        [$block findInst [$inst getName]_clock_buffer] swapMaster [[ord::get_db] findMaster $best]
    }
    estimate_parasitics -placement
}
size_first_buffers [dict keys $sram_clocks]
report_wns

# A branch still more than 3 ps from the aim after sizing tries the six choices that the model
# ranks nearest the aim, each built and sized on the estimate, and keeps the nearest measured one.
# The correction measured on one tap does not carry to another: in flow-27 and its probe,
# u_stripe_table.u_ram1 stayed 5.6 to 8.3 ps short on a level-3 tap, while its neighbour
# u_stripe_table.u_ram3 sat on the aim from a level-2 tap with three buffers. The short branches
# try their choices side by side, one round a choice, because one sizing takes eight estimates.
proc ranked_choices {inst pins count} {
    set box [[lindex $pins 0] getBBox]
    set current [dict get $::sram_taps $inst]
    set ranked {}
    foreach tap $::taps {
        lassign $tap net time driver
        set distance [lindex [nearest_pin $net $box] 0]
        if {$distance > 160000} continue
        foreach stages {2 3} {
            set choice [list $tap $stages]
            if {$choice eq $current} continue
            set arrival [expr {$time + [branch_delay $distance $stages]}]
            lappend ranked [list [expr {abs($arrival - $::target)}] $choice]
        }
    }
    set choices {}
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {
        lappend choices [lindex $entry 1]
    }
    return $choices
}

proc branch_size {inst} {
    [[ord::get_db_block] findInst [$inst getName]_clock_buffer] getMaster
}

set short {}
set trials {}
set kept {}
dict for {inst pins} $sram_clocks {
    set error [expr {abs([sram_arrival $pins] - $target)}]
    if {$error <= 3.0} continue
    lappend short $inst
    dict set trials $inst [ranked_choices $inst $pins 6]
    dict set kept $inst [list [dict get $sram_taps $inst] [branch_size $inst] $error $error]
}
for {set round 0} {$round < 6} {incr round} {
    set insts {}
    foreach inst $short {
        set choice [lindex [dict get $trials $inst] $round]
        if {$choice eq ""} continue
        lassign $choice tap stages
        remove_branch $inst
        build_branch $inst [dict get $sram_clocks $inst] $tap $stages $buffer_master
        lappend insts $inst
    }
    if {[llength $insts] == 0} break
    size_first_buffers $insts
    foreach inst $insts {
        lassign [lindex [dict get $trials $inst] $round] tap stages
        set error [expr {abs([sram_arrival [dict get $sram_clocks $inst]] - $target)}]
        puts [format "after sizing, %s tried on %s (%d buffers, %s): %.1f ps from the aim" \
            [$inst getName] [[lindex $tap 2] getName] $stages [[branch_size $inst] getName] $error]
        lassign [dict get $kept $inst] best best_size best_error before
        if {$error < $best_error} {
            dict set kept $inst [list [list $tap $stages] [branch_size $inst] $error $before]
        }
    }
}
foreach inst $short {
    lassign [dict get $kept $inst] best best_size best_error before
    lassign $best tap stages
    remove_branch $inst
    build_branch $inst [dict get $sram_clocks $inst] $tap $stages $buffer_master
    [[ord::get_db_block] findInst [$inst getName]_clock_buffer] swapMaster $best_size
    dict set sram_taps $inst $best
    puts [format "after sizing, %s kept on %s (%d buffers, %s), %.1f ps from the aim before, %.1f ps in its trial" \
        [$inst getName] [[lindex $tap 2] getName] $stages [$best_size getName] $before $best_error]
}
estimate_parasitics -placement
report_wns

# Arrival at the SRAM clock pins against the mean and the nearest flops
set report [open $build/reports/cts_sram_clocks.txt w]
puts $report [format "mean clk arrival at the flops, fast corner, placement estimates: %.1f ps" $mean]
set outside 0
dict for {inst pins} $sram_clocks {
    set name [$inst getName]/[[[lindex $pins 0] getMTerm] getName]
    lassign [dict get $sram_taps $inst] tap stages
    lassign $tap tap_net tap_time tap_driver
    set arrival [sram_arrival $pins]
    set offset [expr {$mean - $arrival}]
    if {abs($arrival - $target) > 5.0} {
        incr outside
    }
    set line [format "%-48s %6.1f ps ahead of the mean, tap %s at %.1f ps, %s, %d buffers" $name $offset \
        [$tap_driver getName] $tap_time [[[$block findInst [$inst getName]_clock_buffer] getMaster] getName] $stages]
    puts $line
    puts $report $line
}
close $report
puts [format "SRAM clock pins more than 5 ps from the aim of %.1f ps ahead: %d" [expr {$mean - $target}] $outside]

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
