# Instances that the ECO changed against the base, in standard cells other than fill: added,
# removed, resized (any new master, a Vt swap too) and moved. The limit is a share of the base.
lassign $argv base_list eco_list
set limit_pct 10.0

proc read_list {path} {
    set cells [dict create]
    set source [open $path]
    while {[gets $source line] >= 0} {
        if {[llength $line] != 5} {
            error "$path: unreadable line: $line"
        }
        dict set cells [lindex $line 0] [lrange $line 1 end]
    }
    close $source
    if {[dict size $cells] == 0} {
        error "$path lists no cell"
    }
    return $cells
}

set base [read_list $base_list]
set eco [read_list $eco_list]
set added 0
set removed 0
set resized 0
set moved 0
dict for {name figures} $base {
    if {![dict exists $eco $name]} {
        incr removed
        continue
    }
    lassign $figures master x y orient
    lassign [dict get $eco $name] eco_master eco_x eco_y eco_orient
    if {$master ne $eco_master} {
        incr resized
    }
    if {$x != $eco_x || $y != $eco_y || $orient ne $eco_orient} {
        incr moved
    }
}
dict for {name figures} $eco {
    if {![dict exists $base $name]} {
        incr added
    }
}

# A cell both resized and moved counts once.
set changed 0
dict for {name figures} $base {
    if {![dict exists $eco $name] || [dict get $eco $name] ne $figures} {
        incr changed
    }
}
incr changed $added
set share [expr {100.0 * $changed / [dict size $base]}]
puts [format "base %d cells, added %d, removed %d, resized %d, moved %d: %d changed (%.2f%%)" \
    [dict size $base] $added $removed $resized $moved $changed $share]
if {$share > $limit_pct} {
    puts [format "FAIL %.2f%% of the standard cells changed, over %.0f%%" $share $limit_pct]
    exit 1
}
puts "check_changes: PASS"
