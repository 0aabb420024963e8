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

# The SRAM clock pins of each macro instance.
proc sram_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
                dict lappend pins $inst $iterm
            }
        }
    }
    return $pins
}

# On extracted wires, distances are taken as sign-off takes them: each arrival midway between
# early and late, against the mean over the clk registers, in ps ahead of that mean at FF.
proc mean_clk_arrival_ff {} {
    lassign [::clock_arrival::measure clk] name pins means
    if {![dict exists $means ff]} {
        error "no propagated clk arrival at FF"
    }
    return [dict get $means ff]
}

proc sram_ahead {pins mean} {
    sta::worst_slack_cmd max
    set aheads {}
    foreach iterm $pins {
        set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $arrivals clk ff]} {
            error "no clk arrival at FF on [get_full_name $pin]"
        }
        lappend aheads [expr {($mean - [dict get $arrivals clk ff]) * 1e12}]
    }
    return $aheads
}
