source flow/common.tcl
set kit $::env(ECO_KIT)
read_db $::env(ECO_BASE_DB)
source $kit/setRC.tcl
source $kit/dont_use.tcl
set_dont_use $kit_dont_use
set_flow_routing_layers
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

# SLVT SHARE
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

# START CELLS
# Every instance with its master, place and orientation, so that new and resized cells can be told
# from the rest, and no start cell may move.
proc footprint {master} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
    return $base
}

set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Every change is reported to the global router, which crashes unless its incremental mode is on.
# Started without a file name, the router's incremental mode writes its congestion report under
# an unprintable name in the working folder (flow-29).
global_route -start_incremental -congestion_report_file $reports/kit_eco_incremental.rpt
set swaps [open $reports/eco_swaps.txt w]

# ELECTRICAL REPAIR
# Slew, capacitance and fanout misses that the update causes. The driver of each violating pin
# takes its SLVT twin first, which keeps its footprint and wires. Flops, clock gates and clock
# cells keep their Vt.
source flow/repair.tcl
set violators [electrical_violators]
puts "electrical violations with the updated kit: [llength $violators]"
set drivers {}
foreach pin $violators {
    set driver [pin_driver $pin]
    if {$driver eq ""} {
        error "no cell drives $pin"
    }
    if {$driver ni $drivers} {
        lappend drivers $driver
    }
}
set driver_swaps 0
foreach inst $drivers {
    set master [$inst getMaster]
    set twin [slvt_twin $inst $kit_dont_use]
    if {$twin eq ""} {
        puts "electrical repair: [$inst getName] ([$master getName]) keeps its Vt"
        continue
    }
    if {100.0 * ($slvt + 1) / $counted > $slvt_limit} {
        error "the SLVT share would pass $slvt_limit%"
    }
    $inst swapMaster $twin
    puts $swaps "[$inst getName] [$master getName] [$twin getName]"
    puts "electrical repair: [$inst getName] [$master getName] to [$twin getName]"
    incr driver_swaps
    incr slvt
}
set violators [electrical_violators]
puts "electrical violations after $driver_swaps driver swaps: [llength $violators]"

# What the driver's Vt cannot mend is split: the far half of the net's loads move to a new buffer.
set nets {}
foreach pin $violators {
    foreach iterm [[pin_driver $pin] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ni $nets} {
            lappend nets [$iterm getNet]
        }
    }
}
set split 0
foreach net $nets {
    set buffer [split_net $net $split]
    if {$buffer eq ""} {
        error "[$net getName] cannot be split"
    }
    puts "electrical repair: [$net getName] split by [$buffer getName] ([[$buffer getMaster] getName])"
    incr split
}

# HOLD
# Hold misses that the update causes get hold buffers. The nets that the repair changes are
# estimated from placement on the updated layer RC, and every other net keeps its extracted
# parasitics, so the SPEF is read again after the estimate.
set hold_margin 2.0
set hold [worst_slack -min]
puts [format "worst hold %.2f ps before hold repair" $hold]
if {$hold < $hold_margin} {
    estimate_parasitics -placement
    foreach corner {ss ff} {
        read_spef -corner $corner $::env(ECO_SPEF)
    }
    repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal
}

set changed {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![dict exists $start_cells $name] ||
        [footprint [lindex [dict get $start_cells $name] 0]] ne [footprint [[$inst getMaster] getName]]} {
        lappend changed $inst
    }
}
puts "new cells and new footprints: [llength $changed]"

# LEGALIZATION, ROUTE AND FILL
# Done ahead of the setup swaps, so that only the nets of the new cells and of the drivers swapped
# above lose their wires when the router's incremental mode ends.
if {[llength $changed]} {
    report_eco $reports/eco_repaired.txt
    legalize_and_route $changed $start_cells $reports eco
    set fill_masters {}
    foreach vt {L R SL} {
        lappend fill_masters FILLER_ASAP7_75t_$vt TAPCELL_WITH_FILLER_ASAP7_75t_$vt
    }
    filler_placement -prefix FILLER_ECO_ $fill_masters
    utl::redirectStringBegin
    check_placement -verbose
    set placement_log [utl::redirectStringEnd]
    puts -nonewline $placement_log
    if {[regexp {ERROR|WARNING} $placement_log]} {
        error "check_placement is not clean after fill"
    }
    global_connect
    global_route -start_incremental -congestion_report_file $reports/kit_eco_incremental.rpt
}

# VT SWAP
# The slower wires cost the long register-to-register paths most. Logic cells on every path
# within the margin at SS go to their SLVT twin, which has the same footprint, so no cell moves
# and no wire changes. Flops, latches, clock gates and clock cells keep their Vt, and the SLVT
# share stays within its limit. The router's incremental mode is left open, since ending it would
# drop the wires of each net that a swap touched.
set margin 15.0
for {set pass 1} {$pass <= 8} {incr pass} {
    set count 0
    foreach path_end [find_timing_paths -path_delay max -corner ss -group_path_count 1000 \
                          -endpoint_path_count 1 -slack_max $margin] {
        foreach pin [[$path_end path] pins] {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || $iterm eq ""} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set twin [slvt_twin $inst $kit_dont_use]
            if {$twin eq ""} continue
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

if {![design_is_routed -verbose]} {
    error "some nets are not routed"
}
report_eco $reports/eco_estimated.txt

# OUTPUTS
# Written before any extraction, which would drop the router's patches from this session.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
