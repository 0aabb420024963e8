set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set report_file $::env(TIMING_REPORT)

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
read_db $::env(TIMING_DB)
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# PATH CLASSES
# A path is classed by what launches and captures it (port, macro or register) and by the unit of
# its endpoint.
proc kind {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master isBlock]} {
        return macro
    }
    return register
}

proc unit {pin} {
    set name [get_full_name $pin]
    if {[$pin is_top_level_port]} {
        regsub {\[.*} $name {} name
        return $name
    }
    return [lindex [split $name .] 0]
}

proc classify {side} {
    set classes {}
    set paths [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max 0.0]
    foreach path $paths {
        set slack [get_property $path slack]
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        set class "[kind $start] to [kind $end], [unit $end]"
        if {![dict exists $classes $class]} {
            dict set classes $class [list 0 0.0 0.0 [get_full_name $start] [get_full_name $end]]
        }
        lassign [dict get $classes $class] count total worst worst_start worst_end
        if {$slack < $worst} {
            set worst $slack
            set worst_start [get_full_name $start]
            set worst_end [get_full_name $end]
        }
        dict set classes $class [list [incr count] [expr {$total + $slack}] $worst $worst_start $worst_end]
    }
    return $classes
}

# REPORT
set report [open $report_file w]
puts $report "database $::env(TIMING_DB)"
puts $report "parasitics $::env(TIMING_SPEF)"
puts $report "mode $mode, corner $corner"
puts $report [format "setup WNS %.2f ps, TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]]
puts $report [format "hold WNS %.2f ps, TNS %.1f ps" [worst_slack -min] [total_negative_slack -min]]
foreach side {max min} label {setup hold} {
    set classes [classify $side]
    set endpoints 0
    dict for {class figures} $classes {
        incr endpoints [lindex $figures 0]
    }
    puts $report "$label: $endpoints failing endpoints"
    foreach class [lsort [dict keys $classes]] {
        lassign [dict get $classes $class] count total worst worst_start worst_end
        puts $report [format "  %-48s %5d endpoints, TNS %9.1f ps, worst %7.2f ps (%s to %s)" \
            $class $count $total $worst $worst_start $worst_end]
    }
}
set electrical_file [file rootname $report_file]_electrical.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $electrical_file
set source [open $electrical_file]
set electrical [read $source]
close $source
set violations [regexp -all -line {\(VIOLATED\)} $electrical]
puts $report "slew, capacitance and fanout violations: $violations"
puts $report $electrical
close $report

# After the ECO every check must be met; before it the report only counts.
if {[info exists ::env(TIMING_REQUIRE_MET)] && $::env(TIMING_REQUIRE_MET)} {
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    if {$setup < 0 || $hold < 0 || $violations > 0} {
        error [format "%s at %s: setup %.2f ps, hold %.2f ps, %d electrical violations" $mode $corner $setup $hold $violations]
    }
}
