source flow/common.tcl
read_db $build/trim.odb
source $platform/setRC.tcl
set_flow_routing_layers
set_dont_use $::env(FLOW_DONT_USE)
set block [ord::get_db_block]
set db [ord::get_db]
set reports $build/reports

# EXTRACTED TIMING
# The repair starts from the parasitics that sign-off extracts, with the same rules, written by a
# session of their own. Extraction annotates one corner, so both read the SPEF.
# The constraints come after it, because the port budgets take as reference the register nearest
# the mean clock arrival when they are read. Read first, they took another reference than the
# sign-off's, and this stage passed a scan input that missed hold by 4.3 ps at FF in signoff-06.
# The SPEF is read again so that the output loads of the SDC are timed with it.
foreach corner {ss ff} {
    read_spef -corner $corner $build/trim.spef
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
    read_spef -corner $corner $build/trim.spef
}

# SRAM CLOCK WINDOW
# The trim has been routed and extracted, so every SRAM's clock pins must now lie 20 to 30 ps
# ahead of the mean clk arrival at FF.
source flow/clock_arrival.tcl
set mean [mean_clk_arrival_ff]
set outside {}
set window_report [open $reports/eco_sram_clocks.txt w]
puts $window_report [format "mean clk arrival %.1f ps at FF, extracted after the trim" [expr {$mean * 1e12}]]
dict for {inst pins} [sram_clock_pins] {
    set aheads [sram_ahead $pins $mean]
    set mark ""
    foreach ahead $aheads {
        if {$ahead < 20.0 || $ahead > 30.0} {
            set mark "  outside 20 to 30"
        }
    }
    if {$mark ne ""} {
        lappend outside [$inst getName]
    }
    puts $window_report [format "%-40s %s ps ahead%s" [$inst getName] [join [lmap ahead $aheads {format %.1f $ahead}] /] $mark]
}
close $window_report
if {[llength $outside]} {
    error "[llength $outside] SRAMs outside the clock window after the trim, first [lindex $outside 0]"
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

# SLEW MARGIN FOR THE KIT UPDATE
# The routed-database trim kept every slew within 278 ps where it could. What is still over that
# bar on the new extraction is listed.
source flow/repair.tcl
set_max_transition 278.0 [current_design]
set slew_report [open $reports/eco_slew_margin.txt w]
set violators [electrical_violators]
puts $slew_report "pins over 278 ps or over a capacitance or fanout limit, extracted after the trim: [llength $violators]"
foreach pin $violators {
    puts $slew_report "  $pin"
}
close $slew_report
puts "pins over 278 ps after the trim: [llength $violators]"
set_max_transition 320.0 [current_design]

# Every change is reported to the global router, which crashes unless its incremental mode is on.
# Started without a file name, the router's incremental mode writes its congestion report under
# an unprintable name in the working folder (flow-29).
global_route -start_incremental -congestion_report_file $reports/eco_incremental.rpt

# START CELLS
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# SLEW SPLITS
# The trim gives the driver of a pin over 278 ps its SLVT twin, which cannot mend a net that a
# flop drives. In flow-28, 32 pins stayed over that bar after the trim, and 16 of them were over
# the sign-off's 320 ps, on nets of merge window flops (SDFHx1) that routed about 20% slower than
# their global-route estimate. The far half of such a net's loads moves to a new buffer, which is
# legalized and routed with the hold buffers below.
set_max_transition 278.0 [current_design]
set split_nets {}
foreach pin [electrical_violators] {
    set driver [pin_driver $pin]
    if {$driver eq ""} {
        error "no cell drives $pin"
    }
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ni $split_nets} {
            lappend split_nets [$iterm getNet]
        }
    }
}
set splits 0
foreach net $split_nets {
    set buffer [split_net $net base_$splits]
    if {$buffer eq ""} {
        puts "slew split: [$net getName] has fewer than two loads and is left as it is"
        continue
    }
    puts "slew split: [$net getName] by [$buffer getName] ([[$buffer getMaster] getName])"
    incr splits
}
set_max_transition 320.0 [current_design]
if {$splits > 0} {
    estimate_parasitics -placement
    foreach corner {ss ff} {
        read_spef -corner $corner $build/trim.spef
    }
}

# HOLD
# Global route repairs hold with the SRAMs where it put them, and the trim moves an SRAM's clock
# pins by up to 5 ps afterwards: a later clock takes hold from the paths into the SRAM, an earlier
# one from the paths out of it. On flow-21's routed database the trim took the context store's
# pins 5.1 ps later and left its write data 1.17 ps short of hold at FF. Hold misses here get hold
# buffers, as in the kit-update ECO: the nets that the repair changes are estimated from placement
# and every other net keeps its extracted parasitics, so the SPEF is read again after the estimate.
# The new buffers are legalized alone, no other cell moves, and their nets are routed.
set hold_margin 2.0
set hold [worst_slack -min]
puts [format "worst hold %.2f ps before hold repair" $hold]
if {$hold < $hold_margin} {
    estimate_parasitics -placement
    foreach corner {ss ff} {
        read_spef -corner $corner $build/trim.spef
    }
    repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal
    report_eco $reports/eco_hold_repaired.txt
}
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        lappend changed $inst
    } elseif {[lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
        error "hold repair changed the start cell $name"
    }
}
# The fractional-drive hold cells (HB*xp67) are on the dont-use list for the kit update.
foreach inst $changed {
    foreach pattern $::env(FLOW_DONT_USE) {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            error "hold repair used the dont-use cell [[$inst getMaster] getName] for [$inst getName]"
        }
    }
}
puts "slew splits and hold repair: [llength $changed] new cells"
if {[llength $changed]} {
    legalize_and_route $changed $start_cells $reports eco_hold
    global_route -start_incremental -congestion_report_file $reports/eco_incremental.rpt
}

# Ending the router's incremental mode would drop the wires of each net that a swap touched, so
# from here on it is left open.

# VT SWAP
# repair_timing cannot run here. Its moves build trees from global routes, which a session that
# opens a routed database holds incomplete (RSZ-0074), and without the incremental router it
# crashes on the first change. The ECO therefore only swaps logic cells on the paths within the
# margin to their SLVT twins, which have the same layout apart from the implant, so no cell moves
# and no wire changes. Flops keep their Vt (the kit update bans SLVT flops), and so do clock cells.
set margin 20.0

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
            if {$twin eq "NULL"} continue
            if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
                error "[$twin getName] differs in size from [$master getName]"
            }
            $inst swapMaster $twin
            puts $swaps "[$inst getName] [$master getName] [$twin getName]"
            incr count
        }
    }
    puts [format "VT swap pass %d: %d cells, worst setup %.2f ps, worst hold %.2f ps" \
              $pass $count [worst_slack -max] [worst_slack -min]]
    if {$count == 0} break
}
close $swaps

if {![design_is_routed -verbose]} {
    error "some nets are not routed"
}

# EXTRACTED TIMING AFTER THE ECO
# The database is written before this extraction, which would drop the router's patches.
write_db $build/eco_unchecked.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_after.spef
foreach corner {ss ff} {
    read_spef -corner $corner $build/eco_after.spef
}
report_eco $reports/eco_after.txt
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded > $reports/eco_setup.txt
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded > $reports/eco_hold.txt
report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical.txt

set setup [worst_slack -max]
set hold [worst_slack -min]
if {$setup < 0 || $hold < 0} {
    error [format "after the ECO, setup %.2f ps and hold %.2f ps" $setup $hold]
}
file rename -force $build/eco_unchecked.odb $build/eco.odb
