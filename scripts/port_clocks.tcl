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
    set rules $platform/rcx_patterns.rules
    if {[info exists ::env(CHECK_RULES)]} {
        set rules $::env(CHECK_RULES)
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules

    # Extraction alone annotates nothing in the timer, so every wire would count as zero.
    set spef [file rootname $report_file].spef
    write_spef $spef
    read_spef $spef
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

# BOUNDS
# Port registers within 5% of the period of the mean, or 30 ps where that is more, as sign-off
# bounds port skew on this kit. The SRAM clock pins are tapped 20 to 30 ps ahead of the mean at FF.
set skew_share 0.05
set skew_floor 30.0
set macro_window {-30.0 -20.0}
set failures {}

# ARRIVALS
# The clock arrival of every register, as the SDC's mean is taken: the mean of early and late.
set report [open $report_file w]
puts $report "database $database, corner $corner, $parasitics"
if {$routed} {
    puts $report "extraction rules $rules"
}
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
        lappend failures "$clock reaches no port register"
        continue
    }
    lassign [lindex $offsets 0] earliest
    lassign [lindex $offsets end] latest
    set period [get_property [get_clocks $clock] period]
    set limit [expr {max($skew_share * $period, $skew_floor)}]
    set skew [expr {max(-$earliest, $latest)}]
    puts $report [format "  %d port registers from %+.1f to %+.1f ps of the mean, port skew %.1f ps (limit %.1f)" \
        [llength $offsets] $earliest $latest $skew $limit]
    if {$skew > $limit} {
        lappend failures [format "%s port skew %.1f ps over %.1f ps" $clock $skew $limit]
    }
    foreach entry [concat [lrange $offsets 0 4] [lrange $offsets end-4 end]] {
        lassign $entry offset pin_name port
        puts $report [format "    %+7.1f ps  %-60s %s" $offset $pin_name $port]
    }

    # Macro clock pins, against the same mean
    foreach inst [get_cells -hierarchical *] {
        if {[get_property $inst ref_name] ni $macro_masters} continue
        foreach clock_pin [get_pins -of_objects $inst -filter "is_clock==1"] {
            set arrivals [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise 1]
            if {![dict exists $arrivals $clock $corner]} continue
            set offset [expr {[dict get $arrivals $clock $corner] * 1e12 - $mean}]
            set mark ""
            lassign $macro_window low high
            if {$corner eq "ff" && ($offset < $low || $offset > $high)} {
                set mark "  outside $low to $high"
                lappend failures [format "%s at %+.1f ps of the mean" [get_full_name $clock_pin] $offset]
            }
            puts $report [format "    %+7.1f ps  %s%s" $offset [get_full_name $clock_pin] $mark]
        }
    }
}
foreach failure $failures {
    puts $report "FAIL $failure"
}
close $report
if {[llength $failures]} {
    error "[llength $failures] clock arrivals out of bounds at $corner, first: [lindex $failures 0]"
}
