set block [ord::get_db_block]

# Follows a net back through buffers, inverters and clock gates to a port or a register.
proc source_of {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
            return [list port [[lindex [$net getBTerms] 0] getName]]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [list none ""]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            return [list flop $inst]
        }
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return [list logic $inst]
        }
    }
    return [list none ""]
}

# SCAN DOMAINS
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [source_of [[$inst findITerm CLK] getNet]] kind clock
    if {$kind ne "port" || $clock ni {clk reg_clk}} {
        error "scan flop [$inst getName] is clocked by no clock port"
    }
    dict set clock_of $inst $clock
    dict lappend flops $clock $inst
}

# A synchronizer's first stage takes its D from a port, directly or through buffers, or from a
# register of the other clock, directly or through logic. The register port's core reset
# synchronizer takes the core reset through an AOI21 and an inverter, and flow-28's chain 7 ended
# on its first stage, which the sign-off's crossing check fails.
proc cone_flops {net} {
    set flops {}
    set pending [list $net]
    set seen {}
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[string match SDFH* [[$inst getMaster] getName]]} {
                lappend flops $inst
                continue
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend pending [$input getNet]
                }
            }
        }
    }
    return $flops
}

proc first_stage {inst} {
    set net [[$inst findITerm D] getNet]
    if {[lindex [source_of $net] 0] eq "port"} {
        return 1
    }
    foreach driver [cone_flops $net] {
        if {[dict get $::clock_of $driver] ne [dict get $::clock_of $inst]} {
            return 1
        }
    }
    return 0
}

# CHAIN ORDER
# Each chain covers an upright strip of the core, north along its west half and back south along
# its east half, so that it starts and ends near the scan pins on the south edge.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc order_strip {members} {
    set sorted [lsort -command {apply {{a b} {
        expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}
    }}} $members]
    set half [expr {[llength $sorted] / 2}]
    set by_y {apply {{a b} {expr {[lindex [centre $a] 1] - [lindex [centre $b] 1]}}}}
    set north [lsort -command $by_y [lrange $sorted 0 [expr {$half - 1}]]]
    set south [lsort -decreasing -command $by_y [lrange $sorted $half end]]
    set chain [concat $north $south]
    if {[first_stage [lindex $chain end]]} {
        set index [expr {[llength $chain] - 2}]
        while {$index > 0 && [first_stage [lindex $chain $index]]} {
            incr index -1
        }
        set keep [lindex $chain $index]
        set chain [lreplace $chain $index $index]
        lappend chain $keep
    }
    return $chain
}

set core_flops [lsort -command {apply {{a b} {
    expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}
}}} [dict get $flops clk]]
set chains {}
set count [llength $core_flops]
for {set chain 0} {$chain < 7} {incr chain} {
    set first [expr {$chain * $count / 7}]
    set last [expr {($chain + 1) * $count / 7 - 1}]
    lappend chains [order_strip [lrange $core_flops $first $last]]
}
lappend chains [order_strip [dict get $flops reg_clk]]

# STITCHING
# scan_in feeds the first SI directly or through its port buffer, and the last QN takes over the
# net that held scan_out low.
set chain 0
foreach members $chains {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach iterm [$net getITerms] {
        if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            set net [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    foreach inst $members {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
            [$inst findITerm QN] connect $net
        }
    }
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver ne "" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        set old [$input getNet]
        $input connect $net
    } else {
        # A tied port had no buffer from buffer_ports, and the last QN also feeds logic, so the
        # port gets its own buffer, placed at the pin.
        set old $port_net
        set port [$block findBTerm "scan_out\[$chain\]"]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out${chain}_buffer"]
        set output [odb::dbNet_create $block "scan_out${chain}_buffered"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $port connect $output
        set pin [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
        set core [$block getCoreArea]
        set x [expr {max([$core xMin], min([$core xMax] - 2000, ([$pin xMin] + [$pin xMax]) / 2))}]
        set y [expr {max([$core yMin], min([$core yMax] - 2000, ([$pin yMin] + [$pin yMax]) / 2))}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
    foreach iterm [$old getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            if {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
                odb::dbInst_destroy [$iterm getInst]
                odb::dbNet_destroy $old
                break
            }
        }
    }
    puts "scan chain $chain: [llength $members] flops, [dict get $clock_of [lindex $members 0]]"
    incr chain
}
