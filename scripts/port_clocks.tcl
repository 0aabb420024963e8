set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CHECK_CORNER)
set database $::env(CHECK_DB)
set report_file $::env(CHECK_REPORT)

# LIBRARIES
# One corner a session, as sign-off times them.
source $platform/liberty_suppressions.tcl
suppress_message STA 1111
suppress_message STA 1140
set tag [string toupper $corner]
define_corners $corner
foreach vt {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
set macro_masters {fakeram_256x128 fakeregfile_128x64 fakeregfile_32x46 fakeregfile_64x64}
foreach macro $macro_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $database
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# A routed database is extracted, anything earlier is estimated from placement.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set parasitics "extracted"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimates"
}

# PORT REGISTERS
# The registers that capture an input port or launch an output port, each with its clock pin.
set port_registers [dict create]
set input_paths [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
foreach path $input_paths {
    set start [get_full_name [get_property $path startpoint]]
    if {[regexp {^(clk|reg_clk|rst_n|reg_rst_n|scan_en|test_mode)$} $start]} continue
    set inst [get_cells -of_objects [get_property $path endpoint]]
    foreach clock_pin [get_pins -of_objects $inst -filter "is_clock==1"] {
        dict set port_registers [get_full_name $clock_pin] $start
    }
}
set output_paths [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1000 -unique_paths_to_endpoint]
foreach path $output_paths {
    set end [get_full_name [get_property $path endpoint]]
    set inst [get_cells -of_objects [get_property $path startpoint]]
    foreach clock_pin [get_pins -of_objects $inst -filter "is_clock==1"] {
        dict set port_registers [get_full_name $clock_pin] $end
    }
}
if {[dict size $port_registers] == 0} {
    error "no register found on a port path"
}

# ARRIVALS
# The clock arrival of every register, as the SDC's mean is taken: the mean of early and late.
set report [open $report_file w]
puts $report "database $database, corner $corner, $parasitics"
foreach clock {clk reg_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict exists $means $corner]} {
        error "no propagated arrival of $clock at corner $corner"
    }
    set mean [expr {[dict get $means $corner] * 1e12}]
    set offsets {}
    dict for {pin corners} $pins {
        set pin_name [sta::get_full_name $pin]
        set arrival [expr {[dict get $corners $corner] * 1e12}]
        if {[dict exists $port_registers $pin_name]} {
            lappend offsets [list [expr {$arrival - $mean}] $pin_name [dict get $port_registers $pin_name]]
        }
    }
    set offsets [lsort -real -index 0 $offsets]
    puts $report [format "%s: %d registers, mean arrival %.1f ps" $clock [dict size $pins] $mean]
    if {![llength $offsets]} {
        puts $report "  no port register"
        continue
    }
    lassign [lindex $offsets 0] earliest
    lassign [lindex $offsets end] latest
    puts $report [format "  %d port registers from %+.1f to %+.1f ps of the mean" [llength $offsets] $earliest $latest]
    foreach entry [concat [lrange $offsets 0 4] [lrange $offsets end-4 end]] {
        lassign $entry offset pin_name port
        puts $report [format "    %+7.1f ps  %-60s %s" $offset $pin_name $port]
    }


    # Macro clock pins, against the same mean.
    foreach inst [get_cells -hierarchical *] {
        if {[get_property $inst ref_name] ni $macro_masters} continue
        foreach clock_pin [get_pins -of_objects $inst -filter "is_clock==1"] {
            set arrivals [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise 1]
            if {![dict exists $arrivals $clock $corner]} continue
            set offset [expr {[dict get $arrivals $clock $corner] * 1e12 - $mean}]
            puts $report [format "    %+7.1f ps  %s" $offset [get_full_name $clock_pin]]
        }
    }
}
close $report
