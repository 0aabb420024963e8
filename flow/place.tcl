source flow/common.tcl
read_db $build/pdn.odb
source $platform/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7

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
estimate_parasitics -placement
report_design_area

# DESIGN REPAIR
repair_design
detailed_placement -disallow_one_site_gaps
estimate_parasitics -placement

# TIMING REPAIR
repair_timing -setup -repair_tns 100
detailed_placement -disallow_one_site_gaps
check_placement -verbose
estimate_parasitics -placement

# CONSTRAINT CHECK
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops
set setup_log [utl::redirectStringEnd]
puts -nonewline $setup_log

# Scan inputs stay unconnected until the chains are stitched, and only those may be listed.
set problems 0
foreach line [split $setup_log "\n"] {
    if {[regexp {^\s+(\S+/SI)$} $line -> name]} {
        if {[llength [get_nets -quiet -of_objects [get_pins $name]]] == 0} continue
    }
    if {[regexp {^\s*$|^Warning: There are \d+ unconstrained endpoints\.$} $line]} continue
    incr problems
}
if {$problems > 0} {
    error "check_setup is not clean"
}

# REPORTS
set reports $build/reports
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 10 > $reports/place_hold.txt
report_design_area > $reports/place_area.txt
report_wns > $reports/place_summary.txt
report_tns >> $reports/place_summary.txt
report_worst_slack -min >> $reports/place_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_design_area
report_wns
report_tns
report_worst_slack -min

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

write_db $build/place.odb
