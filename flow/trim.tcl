source flow/common.tcl
read_db $build/route.odb
source $platform/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7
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
# Only when no mix lands inside does the last buffer take, of every size in LVT and RVT, the one
# nearest the middle, legalized alone with its two nets routed again. The inner window keeps
# 1.5 ps on each side for the kit update, which moved the pins by up to 0.6 ps in eco-08. The
# mean moves by well under a picosecond when one branch changes, so it is measured once.
set window_low 20.0
set window_high 30.0
set guard 1.5
set middle [expr {($window_low + $window_high) / 2}]
set inner_low [expr {$window_low + $guard}]
set inner_high [expr {$window_high - $guard}]
set trim_sizes {BUFx4 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f}

set mean [mean_clk_arrival_ff]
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

# Every swap is reported to the global router, which crashes unless its incremental mode is on.
global_route -start_incremental
set report [open $reports/trim_sram_clocks.txt w]
puts $report [format "mean clk arrival %.1f ps at FF, extracted; window %.1f to %.1f ps ahead, trimmed outside %.1f to %.1f" \
    [expr {$mean * 1e12}] $window_low $window_high $inner_low $inner_high]
set resized {}
set swapped {}
dict for {inst pins} $sram_clocks {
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
    set start_masters [lmap buffer $branch {$buffer getMaster}]
    set start_names [join [lmap master $start_masters {$master getName}] " "]
    set before [sram_ahead $pins $mean]
    if {[inside $before $inner_low $inner_high]} {
        puts $report [format "%-40s %s ps ahead, %s kept" $name [format_aheads $before] $start_names]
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
        if {![inside $aheads $inner_low $inner_high]} continue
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
                lappend swapped $buffer
            }
        }
        puts $report [format "%-40s %s ps ahead, %s to %s, %s ps ahead" $name [format_aheads $before] \
            $start_names [join [lmap master $best {$master getName}] " "] [format_aheads [sram_ahead $pins $mean]]]
        continue
    }

    # Sizes of the last buffer, the others as they were
    foreach buffer $branch master $start_masters {
        $buffer swapMaster $master
    }
    set start_master [lindex $start_masters end]
    set best ""
    set best_distance 1e9
    foreach size $trim_sizes {
        foreach vt {L R} {
            set master [$db findMaster ${size}_ASAP7_75t_$vt]
            $driver swapMaster $master
            set distance [worst_distance [sram_ahead $pins $mean]]
            if {$distance < $best_distance} {
                set best $master
                set best_distance $distance
            }
        }
    }
    $driver swapMaster $best
    if {[$best getWidth] != [$start_master getWidth]} {
        lappend resized $driver
    } elseif {$best ne $start_master} {
        lappend swapped $driver
    }
    puts $report [format "%-40s %s ps ahead, no Vt mix inside, last buffer %s to %s, %s ps ahead on the old wires" \
        $name [format_aheads $before] [$start_master getName] [$best getName] [format_aheads [sram_ahead $pins $mean]]]
}
close $report
puts "SRAM clock trim: [llength $swapped] Vt swaps, [llength $resized] new sizes"

# SLEW MARGIN FOR THE KIT UPDATE
# The update adds up to 15% of wire capacitance, which can raise a slew by as much, so the base
# keeps every slew within 320 ps / 1.15 = 278 ps on its extracted wires. The driver of a net over
# that bar takes its SLVT twin, which keeps its footprint and wires. Such a net's slew is mostly
# its wire's own RC (net11939 gained 1.6 ps from an SLVT driver in flow-20), so global route
# repairs with a margin that keeps nets under the bar, and a net still over it is listed here and
# left to the kit-update ECO, which splits it.
source flow/repair.tcl
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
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

# LEGALIZATION AND ROUTE
# A buffer of a new size is the only cell that may move. A Vt twin has the same footprint and
# keeps its wires.
if {[llength $resized]} {
    legalize_and_route $resized $start_cells $reports trim
}
if {![design_is_routed -verbose]} {
    error "some nets are not routed"
}

# The routed-database stage extracts this database and checks every SRAM against the window.
write_db $build/trim.odb
