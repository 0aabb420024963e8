# Arrivals are those of a rising clk edge at FF, in ps.
proc fast_arrival {pin} {
    set earliest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise min]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ ff \S+ clk \^ \(clock prop} [$path tag]]} {
            set time [expr {[$path arrival] * 1e12}]
            if {$earliest eq "" || $time < $earliest} {
                set earliest $time
            }
        }
    }
    $paths finish
    return $earliest
}

proc mean_flop_arrival {} {
    sta::worst_slack_cmd max
    set times {}
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
        set time [fast_arrival $pin]
        if {$time ne ""} {
            lappend times $time
        }
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Reading a path does not bring the timing up to date after a change, so a slack query comes first.
proc sram_arrival {pins} {
    sta::worst_slack_cmd max
    set iterm [lindex $pins 0]
    fast_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
