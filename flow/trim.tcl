source flow/common.tcl
read_db $build/route.odb
source $platform/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
set_flow_routing_layers
set block [ord::get_db_block]
set db [ord::get_db]
set reports $build/reports

# EXTRACTED CLOCK ARRIVALS
# As in the routed-database stage, the SPEF is read before the constraints and again after them.
foreach corner {ss ff} {
    read_spef -corner $corner $build/route.spef
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
    read_spef -corner $corner $build/route.spef
}
source flow/clock_arrival.tcl

# SRAM CLOCK TRIM
# Global route aims every SRAM's clock pins at the middle of the window, 20 to 30 ps ahead of the
# mean clk arrival at FF, but routing moves a branch by up to 8 ps either way. Here each SRAM is
# measured on the extracted wires, and a branch that lies outside the inner window is trimmed.
# Its buffers first take every mix of LVT and RVT twins, which keep their footprints and wires,
# and the mix with the fewest swaps that lands inside is kept, the nearest the middle among equals.
# Clock cells are never SLVT. Only when no mix lands inside does one buffer of the branch take,
# of every size in LVT and RVT, the one that lands nearest the middle, legalized alone with its
# nets routed again. A new size's figure is taken on the old wires, and the new route can differ
# from them by much more than the window: in flow-21 the record FIFO's 125 um branch net, routed
# at first on M3 and M4, was routed again on M5 and M6 and arrived 22 ps earlier. So after each
# route the database is extracted in a session of its own and every SRAM is measured again, for
# at most three rounds; a round of Vt swaps alone needs no route, since its figures held within
# 1 ps in flow-21. The inner window keeps 1.5 ps on each side for the kit update, which moved the
# pins by up to 0.6 ps in eco-08. The mean is measured again at the start of each round.
set window_low 20.0
set window_high 30.0
set guard 1.5
set middle [expr {($window_low + $window_high) / 2}]
set inner_low [expr {$window_low + $guard}]
set inner_high [expr {$window_high - $guard}]
set trim_sizes {BUFx4 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f}
set max_rounds 3

set sram_clocks [sram_clock_pins]
if {[dict size $sram_clocks] != 19} {
    error "found [dict size $sram_clocks] SRAMs with clock pins, not 19"
}

proc worst_distance {aheads} {
    set worst 0.0
    foreach ahead $aheads {
        set worst [expr {max($worst, abs($ahead - $::middle))}]
    }
    return $worst
}

proc inside {aheads low high} {
    foreach ahead $aheads {
        if {$ahead < $low || $ahead > $high} {
            return 0
        }
    }
    return 1
}

proc twin {master vt} {
    regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] _ASAP7_75t_$vt name
    return [[ord::get_db] findMaster $name]
}

proc format_aheads {aheads} {
    return [join [lmap ahead $aheads {format %.1f $ahead}] /]
}

proc master_names {masters} {
    return [join [lmap master $masters {$master getName}] " "]
}

# The buffers of an SRAM's own branch, from the tree's tap to its clock pins.
proc sram_branch {inst pins} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set branch {}
    foreach suffix {_clock_buffer _clock_buffer_1 _clock_buffer_2} {
        set buffer [$block findInst $name$suffix]
        if {$buffer ne "NULL"} {
            lappend branch $buffer
        }
    }
    set driver ""
    foreach iterm [[[lindex $pins 0] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || $driver ne [lindex $branch end]} {
        error "$name has no clock branch of its own"
    }
    return $branch
}

# One round: every SRAM outside the inner window is trimmed on the present parasitics. Returns
# the buffers that took a new size and the number of Vt swaps.
proc trim_round {round mean report} {
    set resized {}
    set swaps_made 0
    dict for {inst pins} $::sram_clocks {
        set name [$inst getName]
        set branch [sram_branch $inst $pins]
        set start_masters [lmap buffer $branch {$buffer getMaster}]
        set before [sram_ahead $pins $mean]
        if {[inside $before $::inner_low $::inner_high]} {
            puts $report [format "  %-40s %s ps ahead, %s kept" $name [format_aheads $before] [master_names $start_masters]]
            continue
        }

        # Vt mixes, one bit a buffer
        set best ""
        set best_key {}
        for {set mix 0} {$mix < (1 << [llength $branch])} {incr mix} {
            set swaps 0
            set masters {}
            foreach buffer $branch master $start_masters bit [lrange {0 1 2} 0 [llength $branch]-1] {
                set vt [expr {($mix >> $bit) & 1 ? "R" : "L"}]
                set new [twin $master $vt]
                if {$new ne $master} {
                    incr swaps
                }
                $buffer swapMaster $new
                lappend masters $new
            }
            set aheads [sram_ahead $pins $mean]
            if {![inside $aheads $::inner_low $::inner_high]} continue
            set key [list $swaps [worst_distance $aheads]]
            if {$best eq "" || [lindex $key 0] < [lindex $best_key 0] ||
                ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
                set best $masters
                set best_key $key
            }
        }
        if {$best ne ""} {
            foreach buffer $branch master $best start $start_masters {
                $buffer swapMaster $master
                if {$master ne $start} {
                    incr swaps_made
                }
            }
            puts $report [format "  %-40s %s ps ahead, %s to %s, %s ps ahead" $name [format_aheads $before] \
                [master_names $start_masters] [master_names $best] [format_aheads [sram_ahead $pins $mean]]]
            continue
        }

        # Sizes of one buffer, the others as they were
        foreach buffer $branch master $start_masters {
            $buffer swapMaster $master
        }
        set best_buffer ""
        set best ""
        set best_distance 1e9
        foreach buffer $branch start $start_masters {
            foreach size $::trim_sizes {
                foreach vt {L R} {
                    set master [[ord::get_db] findMaster ${size}_ASAP7_75t_$vt]
                    $buffer swapMaster $master
                    set distance [worst_distance [sram_ahead $pins $mean]]
                    if {$distance < $best_distance} {
                        set best_buffer $buffer
                        set best $master
                        set best_distance $distance
                    }
                }
            }
            $buffer swapMaster $start
        }
        set start [lindex $start_masters [lsearch -exact $branch $best_buffer]]
        $best_buffer swapMaster $best
        if {[$best getWidth] != [$start getWidth]} {
            lappend resized $best_buffer
        } elseif {$best ne $start} {
            incr swaps_made
        }
        puts $report [format "  %-40s %s ps ahead, no Vt mix inside, %s %s to %s, %s ps ahead on the old wires" \
            $name [format_aheads $before] [$best_buffer getName] [$start getName] [$best getName] \
            [format_aheads [sram_ahead $pins $mean]]]
    }
    return [list $resized $swaps_made]
}

proc all_inside {mean} {
    dict for {inst pins} $::sram_clocks {
        if {![inside [sram_ahead $pins $mean] $::inner_low $::inner_high]} {
            return 0
        }
    }
    return 1
}

source flow/repair.tcl
set report [open $reports/trim_sram_clocks.txt w]
puts $report [format "window %.1f to %.1f ps ahead of the mean clk arrival at FF, extracted; trimmed outside %.1f to %.1f" \
    $window_low $window_high $inner_low $inner_high]
set incremental 0
for {set round 1} {1} {incr round} {
    set mean [mean_clk_arrival_ff]
    if {[all_inside $mean]} {
        puts $report [format "round %d: mean clk arrival %.1f ps, every SRAM inside %.1f to %.1f" \
            $round [expr {$mean * 1e12}] $inner_low $inner_high]
        break
    }
    if {$round > $max_rounds} {
        puts $report "round $round: SRAMs still outside after $max_rounds rounds; the routed-database stage stops on them if outside the window"
        break
    }
    puts $report [format "round %d: mean clk arrival %.1f ps" $round [expr {$mean * 1e12}]]
    # Every swap is reported to the global router, which crashes unless its incremental mode is on.
    if {!$incremental} {
        # Started without a file name, the router's incremental mode writes its congestion report under
        # an unprintable name in the working folder (flow-29).
        global_route -start_incremental -congestion_report_file $reports/trim_incremental.rpt
        set incremental 1
    }
    lassign [trim_round $round $mean $report] resized swaps
    flush $report
    puts "SRAM clock trim round $round: $swaps Vt swaps, [llength $resized] new sizes"
    if {![llength $resized]} {
        break
    }

    # A buffer of a new size is the only cell that may move. A Vt twin has the same footprint and
    # keeps its wires.
    set start_cells {}
    foreach inst [$block getInsts] {
        dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    legalize_and_route $resized $start_cells $reports trim_round$round
    set incremental 0
    set round_db $build/trim_round$round.odb
    set round_spef $build/trim_round$round.spef
    write_db $round_db
    set ::env(EXTRACT_DB) $round_db
    set ::env(EXTRACT_SPEF) $round_spef
    exec openroad -exit -no_init -threads [ord::thread_count] -log $build/logs/trim_round${round}_spef.log \
        flow/extract.tcl >@ stdout 2>@ stderr
    foreach corner {ss ff} {
        read_spef -corner $corner $round_spef
    }
}
close $report

# SLEW MARGIN FOR THE KIT UPDATE
# The update adds up to 15% of wire capacitance, which can raise a slew by as much, so the base
# keeps every slew within 320 ps / 1.15 = 278 ps on its extracted wires. The driver of a net over
# that bar takes its SLVT twin, which keeps its footprint and wires. Such a net's slew is mostly
# its wire's own RC (net11939 gained 1.6 ps from an SLVT driver in flow-20), so global route
# repairs with a margin that keeps nets under the bar, and a net still over it is listed here and
# left to the kit-update ECO, which splits it.
if {!$incremental} {
    global_route -start_incremental -congestion_report_file $reports/trim_incremental.rpt
    set incremental 1
}
set_max_transition 278.0 [current_design]
set slew_report [open $reports/trim_slew_margin.txt w]
set violators [electrical_violators]
puts $slew_report "pins over 278 ps or over a capacitance or fanout limit: [llength $violators]"
set drivers {}
foreach pin $violators {
    puts $slew_report "  $pin"
    set driver [pin_driver $pin]
    if {$driver ne "" && $driver ni $drivers} {
        lappend drivers $driver
    }
}
foreach inst $drivers {
    set master [$inst getMaster]
    set twin [slvt_twin $inst {}]
    if {$twin eq ""} continue
    $inst swapMaster $twin
    puts $slew_report "[$inst getName] [$master getName] to [$twin getName]"
}
set violators [electrical_violators]
puts $slew_report "pins over 278 ps after the drivers' swaps: [llength $violators]"
foreach pin $violators {
    puts $slew_report "  $pin"
}
close $slew_report
set_max_transition 320.0 [current_design]
puts "slew margin: [llength $drivers] drivers over 278 ps, [llength $violators] pins still over"

if {![design_is_routed -verbose]} {
    error "some nets are not routed"
}

# The routed-database stage extracts this database and checks every SRAM against the window.
write_db $build/trim.odb
