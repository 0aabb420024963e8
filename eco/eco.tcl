source flow/common.tcl
set kit $::env(ECO_KIT)
read_db $::env(ECO_BASE_DB)
source $kit/setRC.tcl
source $kit/dont_use.tcl
set_dont_use $kit_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set db [ord::get_db]
set reports $build/reports

# BASE WITH THE UPDATED KIT
# The parasitics come from the updated extraction rules, written by a session of their own.
# Extraction annotates one corner, so both read the SPEF. They are read before the constraints,
# whose port budgets take the register nearest the mean clock arrival as reference, and again
# after them for the output loads.
foreach corner {ss ff} {
    read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
    read_spef -corner $corner $::env(ECO_SPEF)
}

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

# BANNED INSTANCES
# The base flow already leaves out every cell that the update bans, so none is expected here.
set banned {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $kit_dont_use} {
        lappend banned "[$inst getName] ([[$inst getMaster] getName])"
    }
}
puts "banned instances in the base: [llength $banned]"
if {[llength $banned]} {
    error "the base holds [llength $banned] banned instances, first [lindex $banned 0]"
}

# VT SWAP
# The slower wires cost the long register-to-register paths most. Logic cells on every path
# within the margin at SS go to their SLVT twin, which has the same footprint, so no cell moves.
# Flops, latches, clock gates and clock cells keep their Vt, and the SLVT
# share stays within its limit.
set margin 15.0
set slvt_limit 35.0

set counted 0
set slvt 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} $name]} continue
    incr counted
    if {[string match *_SL $name]} {
        incr slvt
    }
}

# START STATE
# Placement and connections before any change, to find the cells that must be legalized and the
# nets that must be routed again.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
        [$inst getPlacementStatus]]
}
set start_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set start_nets [$net getName] [net_pins $net]
}

# Fill goes before any edit and comes back after the route, as in the base flow. Fill includes
# TAPCELL_WITH_FILLER, which remove_fillers does not take, so fill is found by its instance name.
set fill_count 0
foreach inst [$block getInsts] {
    if {[string match FILLER_* [$inst getName]] && [regexp {^(FILLER|TAPCELL_WITH_FILLER)_} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr fill_count
    }
}
puts "fill cells removed: $fill_count"

# Every change is reported to the global router, which crashes unless its incremental mode is on.
global_route -start_incremental
set swaps [open $reports/eco_swaps.txt w]
for {set pass 1} {$pass <= 8} {incr pass} {
    set count 0
    foreach path_end [find_timing_paths -path_delay max -corner ss -group_path_count 1000 \
                          -endpoint_path_count 1 -slack_max $margin] {
        foreach pin [[$path_end path] pins] {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || $iterm eq ""} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {![regexp {^(\w+)_ASAP7_75t_(L|R)$} [$master getName] -> base vt]} continue
            if {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $base]} continue
            set on_clock 0
            foreach pin_term [$inst getITerms] {
                set net [$pin_term getNet]
                if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                    set on_clock 1
                }
            }
            if {$on_clock} continue
            set twin [$db findMaster ${base}_ASAP7_75t_SL]
            if {$twin eq "NULL" || [$twin getName] in $kit_dont_use} continue
            if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
                error "[$twin getName] differs in size from [$master getName]"
            }
            if {100.0 * ($slvt + 1) / $counted > $slvt_limit} {
                error "the SLVT share would pass $slvt_limit%"
            }
            $inst swapMaster $twin
            puts $swaps "[$inst getName] [$master getName] [$twin getName]"
            incr count
            incr slvt
        }
    }
    puts [format "VT swap pass %d: %d cells, worst setup %.2f ps, worst hold %.2f ps" \
              $pass $count [worst_slack -max] [worst_slack -min]]
    if {$count == 0} break
}
close $swaps
puts [format "SLVT share %.1f%% of %d cells" [expr {100.0 * $slvt / $counted}] $counted]

report_eco $reports/eco_swapped.txt

# RESIZE AND BUFFER
# Vt swaps leave a few slew misses on heavily loaded nets and setup misses on paths with no cell
# left to swap. Nets that the resizer changes get placement estimates on the updated layer RC,
# and every other net keeps its extracted parasitics, so the SPEF is read again after the estimate.
estimate_parasitics -placement
foreach corner {ss ff} {
    read_spef -corner $corner $::env(ECO_SPEF)
}
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin 3 -skip_buffer_removal
report_eco $reports/eco_repaired.txt

# LEGALIZATION
# Only new cells and cells with a new footprint may move. A Vt twin has the same footprint.
proc footprint {master} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
    return $base
}

set movable {}
set locked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        lappend movable $inst
        continue
    }
    set start_master [lindex [dict get $start_cells $name] 0]
    if {[footprint $start_master] ne [footprint [[$inst getMaster] getName]]} {
        lappend movable $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "cells to legalize: [llength $movable]"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} continue
    if {[$inst getLocation] ne [lindex [dict get $start_cells $name] 1]} {
        lappend moved $name
    }
}
puts "start cells moved by legalization: [llength $moved] [lrange $moved 0 9]"

# ROUTE
# The wires of every net whose pins changed or moved are removed, and those nets are routed again
# from new guides. The router leaves every other wire as it was.
set reroute {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} {
        dict set reroute $name $net
    }
}
foreach inst [concat $movable [lmap name $moved {$block findInst $name}]] {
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
puts "nets to route again: [dict size $reroute]"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
write_db $build/eco_placed.odb

# The router can stop on a pin of an untouched net that has lost its access point (DRT-1231). That
# net's wire is then removed as well and the route starts again, up to three times.
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $reports/eco_route_drc.rpt \
                           -output_maze $build/logs/eco_maze.log -droute_end_iter 64 -verbose 1} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    if {$attempt == 3 || ![string match *DRT-1231* $message]} {
        error $message
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {[llength $pins] == 0} {
        error "DRT-1231 without a pin name in the router's messages"
    }
    foreach {line pin} $pins {
        regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            error "DRT-1231 names $inst_name, which is not in the block"
        }
        set net [[$inst findITerm $pin_name] getNet]
        puts "route attempt $attempt stopped at $inst_name/$pin_name, net [$net getName] is routed again"
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
set violations [detailed_route_num_drvs]
puts "router DRC violations: $violations"
if {$violations != 0} {
    write_db $build/eco_failed.odb
    error "the ECO route left $violations DRC violations"
}
if {![design_is_routed -verbose]} {
    error "some nets are not routed"
}

# FILL
set fill_masters {}
foreach vt {L R SL} {
    lappend fill_masters FILLER_ASAP7_75t_$vt TAPCELL_WITH_FILLER_ASAP7_75t_$vt
}
filler_placement $fill_masters
utl::redirectStringBegin
check_placement -verbose
set placement_log [utl::redirectStringEnd]
puts -nonewline $placement_log
if {[regexp {ERROR|WARNING} $placement_log]} {
    error "check_placement is not clean after fill"
}
global_connect

# OUTPUTS
# Written before any extraction, which would drop the router's patches from this session.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
