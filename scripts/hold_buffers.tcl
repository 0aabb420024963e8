set platform $::env(FLOW_HOME)/platforms/asap7
set corner ff
set database $::env(HOLD_DB)
set report_file $::env(HOLD_REPORT)
if {![file isfile $database]} {
    error "no database at $database"
}
set started [clock seconds]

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

# PARASITICS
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

# CONSTRAINTS
# The port budgets take the register nearest the mean clock arrival when the SDC is read, so it is
# read on the parasitics, as sign-off reads it. The SPEF is read again for the SDC's output loads.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
if {$routed} {
    read_spef $spef
}

# The flow repairs hold with scan_en free, so the worst hold path through a buffer is taken the same way.
unset_case_analysis [get_ports scan_en]

# CELLS
# Buffers and inverters that a tool inserted are named by a word and a number (hold12, input3),
# so their count by word shows any hold repair under another name.
set block [ord::get_db_block]
set hold_buffers [dict create]
set inserted [dict create]
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} continue
    incr cell_count
    set name [$inst getName]
    if {[regexp {^hold[0-9]+$} $name]} {
        dict set hold_buffers $name $inst
    }
    if {[regexp {^(BUF|HB|INV)} [$master getName]] && [regexp {^([A-Za-z_]*[A-Za-z])_?[0-9]+$} $name -> prefix]} {
        dict incr inserted $prefix
    }
}
if {[dict size $hold_buffers] == 0} {
    error "no hold buffer (hold<N>) in $database"
}

# CHAINS
# A chain runs forward from a hold buffer through hold buffers to its loads. Other buffers and
# inverters are looked through both ways, because port buffers sit between input ports and their
# hold buffers, and a hold buffer often feeds the inverter in front of an SRAM input.
proc is_repeater {inst} {
    regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc is_hold {inst} {
    dict exists $::hold_buffers [$inst getName]
}

proc signal_term {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm is${direction}Signal]} {
            lappend found $iterm
        }
    }
    if {[llength $found] != 1} {
        error "[$inst getName] ([[$inst getMaster] getName]) has [llength $found] signal [string tolower $direction]s"
    }
    return [lindex $found 0]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc has_hold_check {pin_name} {
    set pin [sta::find_pin $pin_name]
    set found 0
    set edges [[lindex [$pin vertices] 0] in_edge_iterator]
    while {[$edges has_next]} {
        if {[[$edges next] role] eq "hold"} {
            set found 1
            break
        }
    }
    $edges finish
    return $found
}

# Kind of a chain load
proc load_kind {iterm} {
    set master [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$master in $::macro_masters} {
        return sram
    }
    if {[string match SDFH* $master] && $pin eq "SI"} {
        return scan
    }
    if {[regexp {^(DFF|SDF|ASYNC_DFF)} $master] && $pin eq "D"} {
        return register
    }
    if {[has_hold_check [pin_name $iterm]]} {
        return endpoint
    }
    return logic
}

# Loads at the chain end
proc chain_ends {inst {visited {}}} {
    set name [$inst getName]
    if {[dict exists $::ends_of $name]} {
        return [dict get $::ends_of $name]
    }
    if {$name in $visited} {
        error "loop through $name"
    }
    lappend visited $name
    set net [[signal_term $inst Output] getNet]
    if {$net eq "NULL"} {
        error "chain through $name ends in an unconnected output"
    }
    set ends [dict create]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[is_hold $load] || [is_repeater $load]} {
            set ends [dict merge $ends [chain_ends $load $visited]]
        } else {
            dict set ends [pin_name $iterm] [load_kind $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            dict set ends [$bterm getName] output
        }
    }
    if {[dict size $ends] == 0} {
        error "chain through $name reaches no load"
    }
    dict set ::ends_of $name $ends
    return $ends
}

# Driver before the first hold buffer
proc chain_start {inst} {
    set visited {}
    while {1} {
        lappend visited [$inst getName]
        set net [[signal_term $inst Input] getNet]
        if {$net eq "NULL"} {
            error "chain through [$inst getName] starts at an unconnected input"
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "chain through [$inst getName] has no driver on [$net getName]"
        }
        set source [$driver getInst]
        if {[$source getName] in $visited} {
            error "loop through [$source getName]"
        }
        if {[is_hold $source] || [is_repeater $source]} {
            set inst $source
            continue
        }
        set master [$source getMaster]
        if {[$master isBlock]} {
            return [list sram [pin_name $driver]]
        }
        if {[regexp {^(DFF|SDF|ASYNC_DFF)} [$master getName]]} {
            return [list flop [pin_name $driver]]
        }
        return [list logic [pin_name $driver]]
    }
}

# Hold buffers before hold buffers
proc drives_hold {inst} {
    foreach iterm [[[signal_term $inst Output] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[is_hold $load] || ([is_repeater $load] && [drives_hold $load])} {
            return 1
        }
    }
    return 0
}

proc port_group {port} {
    foreach group {host_desc host_cpl rail_cmd rail_cpl status_rail_up reg scan_in} {
        if {[string match ${group}* $port]} {
            return $group
        }
    }
    return rest
}

# Budget clock of a port
proc port_clock {port} {
    expr {[regexp {^(reg_|scan_(in|out)\[7\])} $port] ? "reg_clk" : "clk"}
}

# CLOCK ARRIVALS
# Each clock's mean is taken over its registers as the SDC's is: the mean of early and late.
set means [dict create]
set register_count [dict create]
foreach clock {clk reg_clk} {
    lassign [::clock_arrival::measure $clock] clock_name pins clock_means
    if {![dict exists $clock_means $corner]} {
        error "no propagated arrival of $clock at corner $corner"
    }
    dict set means $clock [expr {[dict get $clock_means $corner] * 1e12}]
    dict set register_count $clock [dict size $pins]
}

# Clock pin against its clock's mean
proc arrival_offset {clock_pin edge} {
    set arrivals [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] $edge 1]
    dict for {clock corners} $arrivals {
        if {[dict exists $::means $clock] && [dict exists $corners $::corner]} {
            return [list $clock [expr {[dict get $corners $::corner] * 1e12 - [dict get $::means $clock]}]]
        }
    }
    return {}
}

# Clock pin behind a check or launch arc
proc clock_offset {pin_name role} {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "no pin $pin_name in the timer"
    }
    set clock_pin ""
    set edges [[lindex [$pin vertices] 0] in_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] eq $role} {
            set clock_pin [$edge from_pin]
            set clock_edge [[lindex [$edge timing_arcs] 0] from_edge_name]
            break
        }
    }
    $edges finish
    if {$clock_pin eq ""} {
        return {}
    }
    return [arrival_offset $clock_pin $clock_edge]
}

# Budget references of the SDC
set references [dict create]
foreach clock {clk reg_clk} {
    set chosen [array names ::clock_arrival::chosen $clock,*]
    if {[llength $chosen] != 1} {
        error "the SDC took [llength $chosen] budget references for $clock"
    }
    set reference $::clock_arrival::chosen([lindex $chosen 0])
    set found [arrival_offset $reference rise]
    if {![llength $found]} {
        error "no arrival at the $clock budget reference [sta::get_full_name $reference]"
    }
    dict set references $clock [list [sta::get_full_name $reference] [lindex $found 1]]
}

# CLASSES
# A hold buffer protects the register and SRAM inputs that its chain reaches, and logic loads
# beside them leave its class alone. A chain that reaches only logic protects the endpoint of
# the worst hold path through its buffer. Input port chains are classed by their port.
proc worst_hold_path {inst} {
    set output [sta::find_pin [pin_name [signal_term $inst Output]]]
    set paths [find_timing_paths -through $output -path_delay min -group_path_count 1 -endpoint_path_count 1]
    set worst {}
    foreach path $paths {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

# Endpoint of a path
proc path_end_kind {path} {
    set pin [get_property $path endpoint]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        return [list [get_full_name $pin] output]
    }
    return [list [pin_name $iterm] [load_kind $iterm]]
}

sta::worst_slack_cmd max
set class_names {scan scan-in register "register D" sram "SRAM input" endpoint other output other}
set ends_of [dict create]
set class_of [dict create]
set start_of [dict create]
set protected [dict create]
set through_logic [dict create]
set worst_of [dict create]
set feeds_hold [dict create]
dict for {name inst} $hold_buffers {
    set start [chain_start $inst]
    dict set start_of $name $start
    set endpoints [dict filter [chain_ends $inst] script {pin kind} {expr {$kind ne "logic"}}]
    if {[dict size $endpoints] == 0 || [lindex $start 0] eq "logic"} {
        set path [worst_hold_path $inst]
        if {[llength $path]} {
            dict set worst_of $name [list {*}[path_end_kind $path] [get_property $path slack] \
                [get_property $path startpoint]]
        }
    }
    if {[dict size $endpoints] == 0 && [dict exists $worst_of $name]} {
        lassign [dict get $worst_of $name] pin kind
        set endpoints [dict create $pin $kind]
        dict set through_logic $name 1
    }
    dict set protected $name $endpoints
    set kinds [lsort -unique [dict values $endpoints]]
    if {[lindex $start 0] eq "port"} {
        set class "input [port_group [lindex $start 1]]"
    } elseif {[llength $kinds] == 0} {
        set class other
    } elseif {[llength [lsort -unique [lmap kind $kinds {dict get $class_names $kind}]]] > 1} {
        set class mixed
    } else {
        set class [dict get $class_names [lindex $kinds 0]]
    }
    dict set class_of $name $class
    if {[drives_hold $inst]} {
        dict set feeds_hold $name 1
    }
}

# OFFSETS
# Each endpoint and start counts once a class. An output port endpoint takes its budget reference.
set capture [dict create]
set launch [dict create]
set unmeasured {}
dict for {name class} $class_of {
    set classes [list $class]
    if {[dict exists $feeds_hold $name]} {
        lappend classes feeds
    }
    dict for {pin kind} [dict get $protected $name] {
        if {$kind eq "output"} {
            set clock [port_clock $pin]
            set found [list $clock [lindex [dict get $references $clock] 1]]
        } else {
            set found [clock_offset $pin hold]
        }
        if {![llength $found]} {
            lappend unmeasured "$pin ($class)"
            continue
        }
        lassign $found clock offset
        foreach member $classes {
            dict set capture $member $clock $pin $offset
        }
    }
    lassign [dict get $start_of $name] kind pin
    set found {}
    if {$kind in {flop sram}} {
        set found [clock_offset $pin "Reg Clk to Q"]
        if {![llength $found]} {
            lappend unmeasured "$pin ($class start)"
        }
    } elseif {[dict exists $worst_of $name]} {
        set clock_pin [lindex [dict get $worst_of $name] 3]
        set pin [get_full_name $clock_pin]
        if {[sta::is_clock $clock_pin]} {
            set found [arrival_offset $clock_pin rise]
        }
    }
    if {[llength $found]} {
        lassign $found clock offset
        foreach member $classes {
            dict set launch $member $clock $pin $offset
        }
    }
}
if {[llength $unmeasured]} {
    error "no clock arrival at [llength $unmeasured] endpoints or starts, first [lindex $unmeasured 0]"
}

# REPORT
proc offsets {store class} {
    upvar #0 $store table
    if {![dict exists $table $class]} {
        return "-"
    }
    set parts {}
    foreach clock {clk reg_clk} {
        if {![dict exists $table $class $clock]} continue
        set values [dict values [dict get $table $class $clock]]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        lappend parts [format "%s %d: %+.1f (%+.1f to %+.1f)" $clock [llength $values] $mean \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    return [join $parts "; "]
}

proc start_kinds {names} {
    set counts [dict create]
    set ports [dict create]
    foreach name $names {
        lassign [dict get $::start_of $name] kind pin
        dict incr counts $kind
        if {$kind eq "port"} {
            dict set ports $pin 1
        }
    }
    set parts {}
    foreach kind {port flop sram logic} {
        if {[dict exists $counts $kind]} {
            lappend parts "$kind [dict get $counts $kind]"
        }
    }
    if {[dict size $ports]} {
        lset parts 0 "[lindex $parts 0] on [dict size $ports]"
    }
    return [join $parts ", "]
}

set total [dict size $hold_buffers]
set members [dict create]
dict for {name class} $class_of {
    dict lappend members $class $name
}
dict set members feeds [dict keys $feeds_hold]

set report [open $report_file w]
puts $report "database $database, corner $corner, $parasitics"
if {$routed} {
    puts $report "extraction rules $rules"
}
set names {}
dict for {prefix count} $inserted {
    lappend names "$prefix $count"
}
puts $report "inserted buffers and inverters by name: [join $names {, }]"
puts $report [format "hold buffers (hold<N>): %d of %d standard cells (%.2f%%), without FILLER*, TAPCELL*, DECAP* and macros" \
    $total $cell_count [expr {100.0 * $total / $cell_count}]]
foreach clock {clk reg_clk} {
    lassign [dict get $references $clock] name offset
    puts $report [format "%s: mean arrival %.1f ps over %d registers; port budgets (-min 0) from %s at %+.1f ps" \
        $clock [dict get $means $clock] [dict get $register_count $clock] $name $offset]
}
puts $report ""
puts $report "Chain: from a hold buffer forward through hold buffers, other buffers and inverters to its loads;"
puts $report "start: the driver in front of the first hold buffer, looked back through buffers and inverters."
puts $report "Class: input port by group where the chain starts at a port, else the kind of the register or SRAM"
puts $report "inputs the chain reaches (logic loads beside them do not count), mixed where they are of several"
puts $report "kinds. A chain that reaches only logic takes the endpoint of the worst hold path through the"
puts $report "buffer (column via logic). The classes down to other add up to the total."
puts $report "Offsets: clock arrival at FF (mean of early and late) minus the mean of that clock over its"
puts $report "registers, in ps, as clock and number of pins: mean (range). Capture is at the clock pin behind"
puts $report "each protected endpoint, launch at the clock pin behind each chain start (of the worst hold path"
puts $report "where the start is logic), each pin once a class; a port takes its budget reference."
puts $report ""
set row "%-21s %5s %6s %9s  %-26s %-40s %s"
puts $report [format $row class count share "via logic" "start kinds" "capture offset" "launch offset"]
set listed 0
foreach class {"input host_desc" "input host_cpl" "input rail_cmd" "input rail_cpl" "input status_rail_up"
    "input reg" "input scan_in" "input rest" scan-in "register D" "SRAM input" mixed other feeds} {
    if {$class eq "feeds"} {
        puts $report [format $row total $total 100.0% [dict size $through_logic] "" "" ""]
        puts $report ""
        set label "drives a hold buffer"
    } else {
        set label $class
    }
    set names [expr {[dict exists $members $class] ? [dict get $members $class] : {}}]
    set count [llength $names]
    if {$class ne "feeds"} {
        incr listed $count
    }
    set via [llength [lmap name $names {expr {[dict exists $through_logic $name] ? $name : [continue]}}]]
    set launch_text [offsets launch $class]
    if {[string match "input *" $class] && $count} {
        set launch_text "budget reference"
        foreach clock [lsort -unique [lmap name $names {port_clock [lindex [dict get $start_of $name] 1]}]] {
            append launch_text [format " %s %+.1f" $clock [lindex [dict get $references $clock] 1]]
        }
    }
    puts $report [format $row $label $count [format %.1f%% [expr {100.0 * $count / $total}]] $via \
        [start_kinds $names] [offsets capture $class] $launch_text]
}
puts $report "(drives a hold buffer, directly or through buffers and inverters: also counted in its class above)"
if {$listed != $total} {
    error "classes hold $listed of $total hold buffers"
}

# Mixed and other, one by one
foreach class {mixed other} {
    if {![dict exists $members $class]} continue
    puts $report ""
    puts $report [string toupper $class]
    foreach name [lsort -dictionary [dict get $members $class]] {
        set kinds [dict create]
        dict for {pin kind} [dict get $ends_of $name] {
            dict incr kinds $kind
        }
        set loads [join [lmap {kind count} $kinds {string cat $count " " $kind}] ", "]
        set text "$name from [join [dict get $start_of $name] { }], loads: $loads"
        if {[dict exists $worst_of $name]} {
            lassign [dict get $worst_of $name] pin kind slack
            append text [format "; worst hold path to %s (%s), slack %.1f ps" $pin $kind $slack]
        } elseif {$class eq "other"} {
            append text "; no constrained hold path"
        }
        puts $report [string map {\\ {}} $text]
    }
}
close $report
puts "hold buffers: $total, report $report_file, [expr {[clock seconds] - $started}] s"
