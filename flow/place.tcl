source flow/common.tcl
read_db $build/pdn.odb
source $platform/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
set_flow_routing_layers

# CONSTRAINTS
# A warning while reading the SDC, such as a name that matches nothing, stops the stage.
utl::redirectStringBegin
read_sdc constraints/func.sdc
set sdc_log [utl::redirectStringEnd]
puts -nonewline $sdc_log
if {[regexp {WARNING|ERROR} $sdc_log]} {
    error "constraints/func.sdc does not read cleanly"
}

# PORTS AND TIES
buffer_ports -inputs -outputs
# buffer_ports passes over inputs held by case analysis.
foreach port {scan_en test_mode} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets $port] \
        -buffer_name ${port}_buffer
}
foreach {cell pin} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 2 $library/$cell/$pin
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1
report_design_area

# SCAN CHAINS
source flow/scan.tcl
estimate_parasitics -placement

# DESIGN REPAIR
# No one-site master is loaded, so detailed placement closes every one-site gap.
repair_design
detailed_placement
estimate_parasitics -placement

# WORST PATHS
# Start and end unit, depth and slack of the ten worst endpoints, before and after timing repair.
proc report_worst_paths {title file} {
    set out [open $file a]
    puts $out $title
    puts $out [format "%-9s %-6s %-6s %-20s %-20s %s" slack_ps stages logic start_unit end_unit "start -> end"]
    set path_ends [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
    set path_ends [lsort -real -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $path_ends]
    foreach path_end [lrange $path_ends 0 9] {
        # Pins run from the endpoint back to the start, through the clock network for a register.
        set pins [[$path_end path] pins]
        set data {}
        set start [lindex $pins end]
        foreach pin $pins {
            lappend data $pin
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell ne "" && [get_property $pin direction] eq "input" &&
                [regexp {^(SDFH|DFF|fake)} [get_property $cell ref_name]] && $pin ne [lindex $pins 0]} {
                set start $pin
                break
            }
        }
        set stages 0
        set logic 0
        foreach pin [lrange $data 1 end-1] {
            if {[get_property $pin direction] ne "output"} continue
            incr stages
            if {![regexp {^(BUF|INV|HB)} [get_property [get_cells -of_objects $pin] ref_name]]} {
                incr logic
            }
        }
        set start [get_full_name $start]
        set end [get_full_name [lindex $pins 0]]
        set units {}
        foreach name [list $start $end] {
            lappend units [expr {[regexp {^([^./]+)\.} $name -> unit] ? $unit : "port"}]
        }
        puts $out [format "%-9.1f %-6d %-6d %-20s %-20s %s -> %s" [expr {[$path_end slack] * 1e12}] \
            $stages $logic {*}$units $start $end]
    }
    puts $out ""
    close $out
}

set reports $build/reports
file delete $reports/worst_paths.txt
report_worst_paths "after design repair, before timing repair" $reports/worst_paths.txt

# TIMING REPAIR
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# CONSTRAINT CHECK
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops
set setup_log [utl::redirectStringEnd]
puts -nonewline $setup_log
if {[string trim $setup_log] ne ""} {
    error "check_setup is not clean"
}

# REPORTS
report_worst_paths "after timing repair and detailed placement" $reports/worst_paths.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 10 > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
utl::teeFileBegin $reports/place_summary.txt
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_design_area
utl::teeFileEnd

# VT SHARE
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set share [format "SLVT %d of %d cells, %.1f%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]
puts $share
set summary [open $reports/place_summary.txt a]
puts $summary $share
close $summary
if {$slvt > 0.35 * $cells} {
    error "SLVT share over 35%"
}

# SUPPLY PINS
# Buffers, ties and repair cells added in this stage get their supply pins connected.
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

write_db $build/place.odb
