# Pins that report_check_types lists as violating slew, capacitance or fanout limits.
proc electrical_violators {} {
    utl::redirectStringBegin
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    set text [utl::redirectStringEnd]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s.*\(VIOLATED\)\s*$} $line -> pin]} {
            lappend pins $pin
        }
    }
    if {[llength $pins] != [regexp -all {\(VIOLATED\)} $text]} {
        error "unparsed line in the electrical report:\n$text"
    }
    return [lsort -unique $pins]
}

# The driver of a reported pin's net. A name without a slash is a port, and names are looked up
# exactly, since they hold brackets.
proc pin_driver {name} {
    if {[string first / $name] < 0} {
        set bterm [[ord::get_db_block] findBTerm $name]
        if {$bterm eq "NULL"} {
            error "the electrical report names $name, which is not a port"
        }
        set net [$bterm getNet]
    } else {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            error "the electrical report names $name, which is not a pin"
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# The SLVT twin of a logic cell in LVT or RVT, or nothing for flops, latches, clock gates, clock
# cells and cells already in SLVT.
proc slvt_twin {inst banned} {
    set master [$inst getMaster]
    if {![regexp {^(\w+)_ASAP7_75t_(L|R)$} [$master getName] -> base vt]} {
        return ""
    }
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $base]} {
        return ""
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return ""
        }
    }
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$twin eq "NULL" || [$twin getName] in $banned} {
        return ""
    }
    if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
        error "[$twin getName] differs in size from [$master getName]"
    }
    return $twin
}

# LOAD SPLITTING
# A net over the bar whose driver's Vt does not bring it under is split: the loads farther from
# the driver than the median load move to a new buffer placed at their centroid. On extracted
# wires such a net's slew is mostly the wire's own RC (net11939 in flow-20 gained 1.6 ps from an
# SLVT driver), so a shorter tree helps where a stronger driver does not. The buffer is placed
# roughly and legalized with the other new cells.
proc split_net {net index} {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || [llength $loads] < 2} {
        return ""
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set distances {}
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        lappend distances [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm $x $y]
    }
    set distances [lsort -real -index 0 $distances]
    set far [lrange $distances [expr {[llength $distances] / 2}] end]
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $far {
        lassign $entry distance iterm x y
        lappend pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set x [expr {$sum_x / [llength $far] / $units}]
    set y [expr {$sum_y / [llength $far] / $units}]
    set size BUFx4_ASAP7_75t_L
    if {[llength $far] > 12} {
        set size BUFx8_ASAP7_75t_L
    }
    insert_buffer -buffer_cell $size -load_pins $pins -location [list $x $y] \
        -buffer_name slew_split_$index -net_name slew_split_net_$index

    # The new buffer is found as the new driver of a moved load, since the tool may add a number
    # to the names given.
    set moved [lindex $far 0 1]
    foreach iterm [[$moved getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    if {[$buffer getName] eq [[$driver getInst] getName]} {
        error "insert_buffer left [[$moved getInst] getName] on its driver"
    }
    return $buffer
}

# LEGALIZATION AND ROUTE OF CHANGED CELLS
# Fill within a few microns of each new or resized cell is removed, so that those cells find room
# beside where they were put. Fill is told by the filler placer's instance names, because the
# well taps and end caps (TAP_*, PHY_EDGE_*) share the master TAPCELL_WITH_FILLER and must stay.
# Every other cell is locked, so that no start cell moves. Every net on a changed cell loses its
# wire and is routed again from new guides. The global router must be in incremental mode since
# before the first change.
proc legalize_and_route {changed start_cells reports prefix} {
    set block [ord::get_db_block]
    set reach 5000
    set areas {}
    foreach inst $changed {
        set box [$inst getBBox]
        lappend areas [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    set removed_fill 0
    foreach inst [$block getInsts] {
        if {![string match FILLER* [$inst getName]]} continue
        set box [$inst getBBox]
        foreach area $areas {
            lassign $area x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                odb::dbInst_destroy $inst
                incr removed_fill
                break
            }
        }
    }
    puts "$prefix: fill cells removed around changed cells: $removed_fill"

    set locked {}
    foreach inst [$block getInsts] {
        if {$inst in $changed || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set moved {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {$inst in $changed || ![dict exists $start_cells $name]} continue
        lassign [dict get $start_cells $name] master location orient
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            lappend moved $name
        }
    }
    if {[llength $moved]} {
        error "$prefix: legalization moved [llength $moved] start cells, first [lindex $moved 0]"
    }

    set reroute {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set reroute [$net getName] $net
            }
        }
    }
    dict for {name net} $reroute {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "$prefix: nets to route again: [dict size $reroute] ([join [lrange [dict keys $reroute] 0 9] {, }])"
    global_route -end_incremental -congestion_report_file $reports/${prefix}_congestion.rpt
    set unrouted {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            lappend unrouted [$net getName]
        }
    }
    puts "$prefix: nets without wires before the detailed route: [llength $unrouted]"

    # The clock tree's root nets and the merge window's gated clocks carry the tree's non-default
    # rules (double spacing). eco-05's router, started on a routed database, left 343 of its 422
    # violations on those nets at the clock gates' outputs, so the rules are taken off before the
    # route. The existing clock wires stay as they are.
    set ruled 0
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
            incr ruled
        }
    }
    puts "$prefix: non-default rules taken off $ruled nets"
    # The router can stop on a pin of a net that no change touched, which has lost its access
    # point (DRT-1231, eco-04 and flow-25). That net's wire is removed as well and the route
    # starts again, up to three times.
    set block [ord::get_db_block]
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $reports/${prefix}_route_drc.rpt \
                               -droute_end_iter 64 -verbose 1} message]
        set route_log [utl::teeStringEnd]
        if {!$failed} {
            break
        }
        if {$attempt == 3 || ![string match *DRT-1231* $message]} {
            error $message
        }
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
        if {[llength $pins] == 0} {
            error "$prefix: DRT-1231 without a pin name in the router's messages"
        }
        foreach {line pin} $pins {
            regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                error "$prefix: DRT-1231 names $inst_name, which is not in the block"
            }
            set net [[$inst findITerm $pin_name] getNet]
            puts "$prefix: route attempt $attempt stopped at $inst_name/$pin_name, net [$net getName] is routed again"
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
    }
    set violations [detailed_route_num_drvs]
    puts "$prefix: router DRC violations: $violations"
    if {$violations != 0} {
        error "$prefix: the route left $violations DRC violations"
    }
    return $removed_fill
}
