set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
read_lef $platform/lef/asap7_tech_1x_201209.lef

# FILLERxp5, a dont-use cell, is the kit's only one-site master. Detailed placement leaves one-site
# gaps open while any such master is loaded, so the cell LEFs are read from run-time copies without it.
file mkdir $build/lef
foreach vt {L R SL} {
    set name asap7sc7p5t_28_${vt}_1x_220121a.lef
    set kit [open $platform/lef/$name]
    set text [read $kit]
    close $kit
    if {![regsub {MACRO FILLERxp5_ASAP7_75t_\w+\n.*?END FILLERxp5_ASAP7_75t_\w+\n} $text {} text]} {
        error "no FILLERxp5 in $name"
    }
    set copy [open $build/lef/$name w]
    puts -nonewline $copy $text
    close $copy
    read_lef $build/lef/$name
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_32x46 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}
source flow/common.tcl
suppress_message PPL 70

read_verilog $build/synth.v
link_design rendezvous_engine
set_dont_use $::env(FLOW_DONT_USE)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN FLOPS
# No scan_replace works on this kit, so each DFFHQN is rebuilt as the SDFH of the same drive and Vt.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> drive vt]} continue
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
set plain [llength [get_cells -quiet -filter "ref_name =~ DFF*"]]
puts "scan flops: $swapped swapped, $plain plain flops left"
if {$plain > 0} {
    error "flops without a scan twin remain"
}

remove_buffers

# OUTLINE
# The outline is frozen with the RTL and held under the die area limit: a core 1.6 times as tall
# as wide, sized when the scan netlist's cells and the macros filled 52% of it.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_width 146.286
set core_height 233.280
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
    -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set west $margin
set south $margin
set east [expr {$margin + $core_width}]
set north [expr {$margin + $core_height}]

# MACROS
proc macro {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "macro $name is not in the netlist"
    }
    return $inst
}

proc width_of {name} {
    set master [[macro $name] getMaster]
    return [expr {double([$master getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc height_of {name} {
    set master [[macro $name] getMaster]
    return [expr {double([$master getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc west_of {name} {
    return [expr {double([[[macro $name] getBBox] xMin]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc east_of {name} {
    return [expr {double([[[macro $name] getBBox] xMax]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Lower left corner on the site grid across, rounded towards the given side or kept exact to abut a
# neighbour, and on the M4 track grid upwards.
proc put {name x y orientation side} {
    set sites [expr {$x / 0.054}]
    if {$side eq "east"} {
        set x [expr {0.054 * ceil($sites - 1e-6)}]
    } elseif {$side eq "west"} {
        set x [expr {0.054 * floor($sites + 1e-6)}]
    } else {
        set x [expr {0.001 * round($x * 1000)}]
    }
    set y [expr {0.048 * round($y / 0.048)}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [macro $name] setPlacementStatus FIRM
}

set halo 2.0
set east_strip 15.0
set pin_channel 10.0
set cell_channel 14.0

# Rail bands on the east, rail 0 at the north. The east column is mirrored so that its pins face the
# east strip, and bank 1 stands back to back with it, its pins facing west into its own channel.
set band_height [expr {$core_height / 4}]
set east_column [expr {$east - $east_strip}]
foreach rail {0 1 2 3} {
    set band_top [expr {$north - $rail * $band_height}]
    set band_bottom [expr {$band_top - $band_height}]
    set fifo u_command_queue_$rail.u_fifo.u_macro
    set bank0 u_progress_counter_$rail.u_bank0.u_macro
    set bank1 u_progress_counter_$rail.u_bank1.u_macro
    put $fifo [expr {$east_column - [width_of $fifo]}] [expr {$band_top - [height_of $fifo]}] MY west
    put $bank0 [expr {$east_column - [width_of $bank0]}] $band_bottom MY west
    put $bank1 [expr {[west_of $bank0] - [width_of $bank1]}] $band_bottom R0 abut
}
set bank1_west [west_of u_progress_counter_3.u_bank1.u_macro]

# Context store at the north-west corner, pins facing the core.
set context u_context_store.u_ram.u_macro
put $context $west [expr {$north - [height_of $context]}] MY east

# Stripe table row at the south in back-to-back pairs: record FIFO column, channel, pair, channel,
# pair, channel, bank 1 of rail 3. The spare width widens the channel in front of bank 1 first.
set stripe_width [width_of u_stripe_table.u_ram0.u_macro]
set fifo_width [width_of u_record_queue.u_fifo_lo.u_macro]
set spare [expr {$bank1_west - $west - $fifo_width - 4 * $stripe_width - 3 * $pin_channel}]
if {$spare < 0} {
    error [format "south row is %.2f um too wide for the core" [expr {-$spare}]]
}
set bank1_channel [expr {$pin_channel + min($spare, $cell_channel + 0.2 - $pin_channel)}]
set spare [expr {$spare - ($bank1_channel - $pin_channel)}]
set side_channel [expr {$pin_channel + $spare / 2}]
set x [expr {$west + $fifo_width + $side_channel}]
foreach {left right} {u_stripe_table.u_ram0.u_macro u_stripe_table.u_ram1.u_macro
                      u_stripe_table.u_ram2.u_macro u_stripe_table.u_ram3.u_macro} {
    put $left $x $south R0 east
    put $right [east_of $left] $south MY abut
    set x [expr {[east_of $right] + $pin_channel + $spare / 2}]
}
puts [format "south channels: %.2f um west, %.2f um between pairs, %.2f um in front of bank 1" \
    $side_channel [expr {$pin_channel + $spare / 2}] $bank1_channel]

# Record FIFOs at the south-west corner, pins facing the stripe row across the west channel.
set fifo_lo u_record_queue.u_fifo_lo.u_macro
set fifo_hi u_record_queue.u_fifo_hi.u_macro
put $fifo_lo $west $south MY east
put $fifo_hi $west [expr {$south + [height_of $fifo_lo] + 2 * $halo}] MY east

# HALOS AND BLOCKAGES
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst $macros {
    odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}

# Gaps under 14 um between two macros take no cells.
set blocked 0
set limit [expr {round($cell_channel * $dbu)}]
foreach first $macros {
    set a [$first getBBox]
    foreach second $macros {
        if {$first eq $second} continue
        set b [$second getBBox]
        set x_overlap [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
        set y_overlap [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
        set x_gap [expr {[$b xMin] - [$a xMax]}]
        set y_gap [expr {[$b yMin] - [$a yMax]}]
        if {$y_overlap > 0 && $x_gap > 0 && $x_gap < $limit} {
            odb::dbBlockage_create $block [$a xMax] [expr {max([$a yMin], [$b yMin])}] \
                [$b xMin] [expr {min([$a yMax], [$b yMax])}]
            incr blocked
        }
        if {$x_overlap > 0 && $y_gap > 0 && $y_gap < $limit} {
            odb::dbBlockage_create $block [expr {max([$a xMin], [$b xMin])}] [$a yMax] \
                [expr {min([$a xMax], [$b xMax])}] [$b yMin]
            incr blocked
        }
    }
}
puts "placement blockages between macros: $blocked"

# PINS
# Pins are spread evenly along one stretch of an edge. Facing a macro's back, only the upper layer
# is used, because the macro blocks M4 up to the core edge.
proc place_pin_row {ports edge from to layers} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set count [llength $ports]
    if {$count == 0} {
        error "no ports for the $edge edge between $from and $to"
    }
    set step [expr {($to - $from) / $count}]
    set index 0
    foreach port $ports {
        set along [expr {$from + ($index + 0.5) * $step}]
        set layer [lindex $layers [expr {$index % 2}]]
        foreach inst [set ::macros] {
            set box [$inst getBBox]
            set low [expr {double($edge in {east west} ? [$box yMin] : [$box xMin]) / $dbu}]
            set high [expr {double($edge in {east west} ? [$box yMax] : [$box xMax]) / $dbu}]
            set near [switch $edge {
                west {expr {[$box xMin] - [$die xMin] < 3 * $dbu}}
                east {expr {[$die xMax] - [$box xMax] < 3 * $dbu}}
                south {expr {[$box yMin] - [$die yMin] < 3 * $dbu}}
                north {expr {[$die yMax] - [$box yMax] < 3 * $dbu}}
            }]
            if {$near && $along > $low - 0.5 && $along < $high + 0.5} {
                set layer [lindex $layers 1]
            }
        }
        switch $edge {
            west {set location [list [expr {double([$die xMin]) / $dbu}] $along]}
            east {set location [list [expr {double([$die xMax]) / $dbu}] $along]}
            south {set location [list $along [expr {double([$die yMin]) / $dbu}]]}
            north {set location [list $along [expr {double([$die yMax]) / $dbu}]]}
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

proc bits {name high low} {
    set names {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# Host links on the west: descriptors on the northern half, completion records on the southern half.
set middle [expr {$die_height / 2}]
place_pin_row [concat host_desc_valid host_desc_ready [bits host_desc_data 255 0]] \
    west [expr {$middle + 1}] [expr {$north - 1}] {M4 M6}
place_pin_row [concat host_cpl_valid host_cpl_ready [bits host_cpl_data 127 0]] \
    west [expr {$south + 1}] [expr {$middle - 1}] {M4 M6}

# Rails on the east, each in its own band: commands in the upper part, completions in the lower.
foreach rail {0 1 2 3} {
    set band_top [expr {$north - $rail * $band_height}]
    set band_split [expr {$band_top - 0.4 * $band_height}]
    set band_bottom [expr {$band_top - $band_height}]
    place_pin_row [concat "rail_cmd_valid\[$rail\]" "rail_cmd_ready\[$rail\]" \
        [bits rail_cmd_data [expr {46 * $rail + 45}] [expr {46 * $rail}]]] \
        east [expr {$band_split + 0.5}] [expr {$band_top - 0.5}] {M4 M6}
    place_pin_row [concat "rail_cpl_valid\[$rail\]" "rail_cpl_ready\[$rail\]" \
        [bits rail_cpl_data [expr {64 * $rail + 63}] [expr {64 * $rail}]]] \
        east [expr {$band_bottom + 0.5}] [expr {$band_split - 0.5}] {M4 M6}
}

# North: register port to the west of the clock root, rail status to the east.
set centre [expr {$die_width / 2}]
place_pin_row clk north [expr {$centre - 0.5}] [expr {$centre + 0.5}] {M5 M7}
place_pin_row [concat reg_clk reg_rst_n reg_req reg_write [bits reg_addr 15 0] [bits reg_wdata 31 0] \
    reg_ack reg_error [bits reg_rdata 31 0]] \
    north [expr {$centre - 0.35 * $core_width}] [expr {$centre - 1}] {M5 M7}
place_pin_row [concat rst_n [bits status_rail_up 3 0] [bits status_rail_fenced 3 0]] \
    north [expr {$centre + 1}] [expr {$centre + 0.15 * $core_width}] {M5 M7}

# South: test ports in the channel between the stripe table pairs.
set pair_gap_west [east_of u_stripe_table.u_ram1.u_macro]
set pair_gap_east [west_of u_stripe_table.u_ram2.u_macro]
place_pin_row [concat scan_en test_mode [bits scan_in 7 0] [bits scan_out 7 0]] \
    south [expr {$pair_gap_west + 0.5}] [expr {$pair_gap_east - 0.5}] {M5 M7}

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    error "ports without a pin: $unplaced"
}

# ROWS AND TAPS
cut_rows -halo_width_x $halo -halo_width_y $halo

# Rows under a blockage between macros are split around it, so that no tap lands there.
set site [[lindex [$block getRows] 0] getSite]
set site_dbu [$site getWidth]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax]} continue
        if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} continue
        set name [$row getName]
        set orient [$row getOrient]
        set y [$row_box yMin]
        set left_sites [expr {([$box xMin] - [$row_box xMin]) / $site_dbu}]
        set right_x [expr {[$row_box xMin] + $site_dbu * int(ceil(double([$box xMax] - [$row_box xMin]) / $site_dbu))}]
        set right_sites [expr {([$row_box xMax] - $right_x) / $site_dbu}]
        odb::dbRow_destroy $row
        if {$left_sites > 0} {
            odb::dbRow_create $block ${name}_w $site [$row_box xMin] $y $orient HORIZONTAL $left_sites $site_dbu
        }
        if {$right_sites > 0} {
            odb::dbRow_create $block ${name}_e $site $right_x $y $orient HORIZONTAL $right_sites $site_dbu
        }
    }
}

tapcell -distance 25 -halo_width_x $halo -halo_width_y $halo \
    -tapcell_master TAPCELL_WITH_FILLER_ASAP7_75t_L -endcap_master TAPCELL_WITH_FILLER_ASAP7_75t_L

# REPORTS
report_design_area
write_db $build/floorplan.odb
