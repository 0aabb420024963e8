set build $::env(FLOW_BUILD)
set target $::env(CHECK_DB)
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# UTILIZATION AT THE FLOORPLAN
# Cells of the scan netlist and macros over the core, taps left out.
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $build/floorplan.odb
set block [[$floorplan getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]]} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core [$block getCoreArea]
set utilization [expr {100 * $area / ([um [$core dx]] * [um [$core dy]])}]
puts [format "floorplan utilization %.2f%%" $utilization]
if {abs($utilization - 52.0) > 1.5} {
    fail [format "floorplan utilization %.2f%% is not within 1.5 points of 52%%" $utilization]
}
set aspect [expr {double([$core dy]) / [$core dx]}]
if {abs($aspect - 1.6) > 0.02} {
    fail [format "core is %.3f times as tall as wide, not 1.6" $aspect]
}

# DATABASE UNDER CHECK
read_db $target
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# MACROS
set expected {
    u_context_store.u_ram.u_macro          MY {west north}
    u_stripe_table.u_ram0.u_macro          R0 {south}
    u_stripe_table.u_ram1.u_macro          MY {south}
    u_stripe_table.u_ram2.u_macro          R0 {south}
    u_stripe_table.u_ram3.u_macro          MY {south}
    u_record_queue.u_fifo_lo.u_macro       MY {west south}
    u_record_queue.u_fifo_hi.u_macro       MY {west}
    u_command_queue_0.u_fifo.u_macro       MY {north}
    u_command_queue_1.u_fifo.u_macro       MY {}
    u_command_queue_2.u_fifo.u_macro       MY {}
    u_command_queue_3.u_fifo.u_macro       MY {}
    u_progress_counter_0.u_bank0.u_macro   MY {}
    u_progress_counter_1.u_bank0.u_macro   MY {}
    u_progress_counter_2.u_bank0.u_macro   MY {}
    u_progress_counter_3.u_bank0.u_macro   MY {south}
    u_progress_counter_0.u_bank1.u_macro   R0 {}
    u_progress_counter_1.u_bank1.u_macro   R0 {}
    u_progress_counter_2.u_bank1.u_macro   R0 {}
    u_progress_counter_3.u_bank1.u_macro   R0 {south}
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 19} {
    fail "[llength $macros] macros instead of 19"
}
foreach {name orientation edges} $expected {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "macro $name is missing"
        continue
    }
    if {[$inst getOrient] ne $orientation} {
        fail "macro $name is [$inst getOrient], not $orientation"
    }
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
        fail "macro $name is not fixed"
    }
    set box [$inst getBBox]
    foreach edge $edges {
        set gap [switch $edge {
            west {expr {[$box xMin] - [$core xMin]}}
            east {expr {[$core xMax] - [$box xMax]}}
            south {expr {[$box yMin] - [$core yMin]}}
            north {expr {[$core yMax] - [$box yMax]}}
        }]
        if {$gap != 0} {
            fail [format "macro %s stands %.3f um off the %s core edge" $name [um $gap] $edge]
        }
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        fail "macro $name is outside the core"
    }
}

# East strip in front of the mirrored column
foreach rail {0 1 2 3} {
    foreach name [list u_command_queue_$rail.u_fifo.u_macro u_progress_counter_$rail.u_bank0.u_macro] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set strip [um [expr {[$core xMax] - [[$inst getBBox] xMax]}]]
        if {$strip < 15.0 - 1e-6} {
            fail [format "east strip in front of %s is %.2f um, under 15 um" $name $strip]
        }
    }
}

# HALOS AND KEEP-OUTS
set halo [expr {round(2.0 * $dbu)}]
foreach inst $macros {
    set box [$inst getHalo]
    if {$box eq "NULL"} {
        fail "macro [$inst getName] has no halo"
    } elseif {[$box xMin] < $halo || [$box yMin] < $halo || [$box xMax] < $halo || [$box yMax] < $halo} {
        fail "macro [$inst getName] has a halo under 2 um"
    }
}

# Pairs of macros with nothing but cells between them
proc blocked {gap first second} {
    lassign $gap x0 y0 x1 y1
    foreach other $::macros {
        if {$other eq $first || $other eq $second} continue
        set box [$other getBBox]
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            return 1
        }
    }
    return 0
}

set keep_outs {}
foreach first $macros {
    set a [$first getBBox]
    foreach second $macros {
        if {$first eq $second} continue
        set b [$second getBBox]
        set x_overlap [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
        set y_overlap [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
        if {$x_overlap > 0 && $y_overlap > 0} {
            fail "macros [$first getName] and [$second getName] overlap"
        }
        set x_gap [expr {[$b xMin] - [$a xMax]}]
        set y_gap [expr {[$b yMin] - [$a yMax]}]
        if {$y_overlap > 0 && $x_gap > 0} {
            set gap [list [$a xMax] [expr {max([$a yMin], [$b yMin])}] [$b xMin] [expr {min([$a yMax], [$b yMax])}]]
        } elseif {$x_overlap > 0 && $y_gap > 0} {
            set gap [list [expr {max([$a xMin], [$b xMin])}] [$a yMax] [expr {min([$a xMax], [$b xMax])}] [$b yMin]]
        } else {
            continue
        }
        if {[blocked $gap $first $second]} continue
        if {$y_overlap > 0 && $x_gap > 0} {
            set faces_east [expr {[$first getOrient] in {MY R180}}]
            set faces_west [expr {[$second getOrient] in {R0 MX}}]
            # A back within 20 um shares one channel with the pins in front of it.
            set near [expr {$x_gap < round(20.0 * $dbu)}]
            if {$near && $faces_east && !$faces_west} {
                fail "pins of [$first getName] face the back of [$second getName]"
            }
            if {$near && $faces_west && !$faces_east} {
                fail "pins of [$second getName] face the back of [$first getName]"
            }
            if {$faces_east && $faces_west && $x_gap < round(10.0 * $dbu)} {
                fail [format "channel between %s and %s is %.2f um, under 10 um" \
                    [$first getName] [$second getName] [um $x_gap]]
            }
            if {$x_gap < round(14.0 * $dbu)} {
                lappend keep_outs $gap
            }
        } elseif {$y_gap < round(14.0 * $dbu)} {
            lappend keep_outs $gap
        }
    }
}

set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set m [$macro getBBox]
        if {[$box xMax] > [$m xMin] - $halo && [$box xMin] < [$m xMax] + $halo &&
            [$box yMax] > [$m yMin] - $halo && [$box yMin] < [$m yMax] + $halo} {
            incr intruders
            if {$intruders <= 5} {
                fail "cell [$inst getName] lies inside the halo of [$macro getName]"
            }
        }
    }
    foreach region $keep_outs {
        lassign $region x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            incr intruders
            if {$intruders <= 5} {
                fail "cell [$inst getName] lies in a gap under 14 um between macros"
            }
        }
    }
}
if {$intruders > 5} {
    fail "$intruders cells in halos or narrow gaps in all"
}

# ONE-SITE GAPS
# The fill list has no one-site cell, so a gap of exactly one site between neighbours in a row stays open.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set by_row {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax]]
}
set gaps 0
dict for {y spans} $by_row {
    set previous ""
    foreach span [lsort -integer -index 0 $spans] {
        if {$previous ne "" && [lindex $span 0] - $previous == $site_width} {
            incr gaps
        }
        set previous [lindex $span 1]
    }
}
if {$gaps > 0} {
    fail "$gaps one-site gaps between placed cells"
}

# PINS
proc side_of {bterm} {
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        return [list none none 0]
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set die [[ord::get_db_block] getDieArea]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] == [$die xMin]} { return [list west $layer $y] }
    if {[$box xMax] == [$die xMax]} { return [list east $layer $y] }
    if {[$box yMin] == [$die yMin]} { return [list south $layer $x] }
    if {[$box yMax] == [$die yMax]} { return [list north $layer $x] }
    return [list inside $layer 0]
}

set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set band [expr {[$core dy] / 4.0}]
set layers {west {M4 M6} east {M4 M6} north {M5 M7} south {M5 M7}}
set ports 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr ports
    lassign [side_of $bterm] side layer along
    set where ""
    switch -regexp -matchvar match -- $name {
        {^host_desc_} {
            set want west
            if {$along <= $middle_y} { set where "on the southern half" }
        }
        {^host_cpl_} {
            set want west
            if {$along >= $middle_y} { set where "on the northern half" }
        }
        {^rail_cmd_data\[(\d+)\]$} -
        {^rail_cpl_data\[(\d+)\]$} -
        {^rail_(cmd|cpl)_(valid|ready)\[(\d+)\]$} {
            set want east
            set bit [lindex $match end]
            set rail [expr {[string match rail_cmd_data* $name] ? $bit / 46 :
                            [string match rail_cpl_data* $name] ? $bit / 64 : $bit}]
            set top [expr {[$core yMax] - $rail * $band}]
            if {$along > $top || $along < $top - $band} { set where "outside the band of rail $rail" }
        }
        {^(status_|reg_|rst_n$|clk$)} {
            set want north
            if {$name eq "clk" && abs($along - $middle_x) > 2 * $dbu} { set where "away from the middle" }
        }
        {^(scan_|test_mode$)} {
            set want south
        }
        default {
            set want none
            fail "port $name belongs to no interface"
        }
    }
    if {$want eq "none"} continue
    if {$side ne $want} {
        fail "pin $name is on the $side edge, not the $want edge"
    } elseif {$where ne ""} {
        fail "pin $name is $where"
    }
    if {$side in {west east north south} && $layer ni [dict get $layers $side]} {
        fail "pin $name is on $layer, not on [dict get $layers $side]"
    }
}
puts "pins checked: $ports"

# ROUTING LAYERS
set settings [read [open flow/common.tcl]]
if {![regexp {set_routing_layers -signal M(\d+)-M(\d+)} $settings -> low high]} {
    fail "flow/common.tcl sets no signal routing layers"
} elseif {$low < 2 || $high > 7} {
    fail "signals may route on M$low to M$high, outside M2 to M7"
}
if {[regexp {set_routing_layers .*-clock M(\d+)-M(\d+)} $settings -> low high] && ($low < 2 || $high > 7)} {
    fail "clocks may route on M$low to M$high, outside M2 to M7"
}
foreach script [concat [glob flow/*.tcl] [glob eco/*.tcl]] {
    if {$script eq "flow/common.tcl"} continue
    if {[regexp {(^|\n)\s*set_routing_layers} [read [open $script]]]} {
        fail "$script sets routing layers of its own"
    }
}
foreach net [$block getNets] {
    set type [$net getSigType]
    set special [expr {$type in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer in {M8 M9} && !$special} {
                fail "signal net [$net getName] has a wire on $layer"
                break
            }
        }
    }
}
foreach net {VDD VSS} {
    set found 0
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] eq "M9"} { set found 1 }
            }
        }
    }
    if {!$found} {
        fail "$net has no block pin on M9"
    }
}

# SCAN CHAINS
# A chain is followed from scan_in[k] through port buffers and SI pins to scan_out[k]. Unstitched
# flops have no SI net.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {[llength [$net getBTerms]] == 0} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set pin [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set net [[$driver findITerm $pin] getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

# Nets reached from a net through buffers and inverters, which repair may add anywhere on a chain.
proc buffered {net} {
    set found [list $net]
    for {set index 0} {$index < [llength $found]} {incr index} {
        foreach iterm [[lindex $found $index] getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && $output ni $found} {
                lappend found $output
            }
        }
    }
    return $found
}

set scan_flops [lmap inst [$block getInsts] {
    expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}
}]
set stitched 0
foreach inst $scan_flops {
    if {[[$inst findITerm SI] getNet] ne "NULL"} { incr stitched }
}
puts "scan flops: [llength $scan_flops], with a scan input: $stitched"
if {[llength $scan_flops] == 0} {
    fail "no scan flops"
} elseif {$stitched == 0} {
    puts "scan chains are not stitched yet"
} else {
    set seen 0
    for {set chain 0} {$chain < 8} {incr chain} {
        set want [expr {$chain < 7 ? "clk" : "reg_clk"}]
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        set last ""
        while {$length <= [llength $scan_flops]} {
            set next {}
            set reached [buffered $net]
            foreach reached_net $reached {
                foreach iterm [$reached_net getITerms] {
                    if {[[$iterm getMTerm] getName] eq "SI"} { lappend next [$iterm getInst] }
                }
            }
            if {[llength $next] > 1} {
                fail "scan chain $chain forks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
                break
            }
            if {[llength $next] == 0} break
            incr length
            if {[clock_port $next] ne $want} {
                fail "scan chain $chain holds [$next getName], which is not clocked by $want"
            }
            set last $next
            set net [[$next findITerm QN] getNet]
        }
        if {$length > [llength $scan_flops]} {
            fail "scan chain $chain loops"
        }
        set ends {}
        foreach reached_net $reached {
            foreach bterm [$reached_net getBTerms] {
                lappend ends [$bterm getName]
            }
        }
        if {"scan_out\[$chain\]" ni $ends} {
            fail "scan chain $chain does not end on scan_out\[$chain\]"
        }
        if {$last ne ""} {
            set source [driver_of [[$last findITerm D] getNet]]
            set d_net [[$last findITerm D] getNet]
            while {$source ne "" && [regexp {^(BUF|INV)} [[$source getMaster] getName]]} {
                set d_net [[$source findITerm A] getNet]
                set source [driver_of $d_net]
            }
            if {[llength [$d_net getBTerms]] > 0 ||
                ($source ne "" && [string match SDFH* [[$source getMaster] getName]] && [clock_port $source] ne $want)} {
                fail "scan chain $chain ends on the first stage of a synchronizer, [$last getName]"
            }
        }
        incr seen $length
        puts "scan chain $chain: $length flops on $want"
    }
    if {$seen != [llength $scan_flops]} {
        fail "the chains hold $seen of [llength $scan_flops] scan flops"
    }
}

# VERDICT
if {[llength $failures] > 0} {
    puts "check_floorplan: [llength $failures] failures"
    exit 1
}
puts "check_floorplan: clean"
