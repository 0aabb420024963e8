set target $::env(CHECK_DB)
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}

# The kit update's own ban list, where one is given, is held against every master as well.
set kit_banned {}
if {[info exists ::env(CHECK_BAN_LIST)]} {
    set source [open $::env(CHECK_BAN_LIST)]
    foreach line [split [string trim [read $source]] \n] {
        dict set kit_banned $line 1
    }
    close $source
    if {[dict size $kit_banned] == 0} {
        fail "ban list $::env(CHECK_BAN_LIST) is empty"
    }
}

read_db $target
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# BANNED MASTERS AND VT SHARE
# A drive field with a "p" is a fractional drive (xp33, x1p5, FILLERxp5), banned by the kit update.
set cells 0
set slvt 0
set banned 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {x[0-9]*p[0-9]+} $name] || [regexp {^FILLERxp} $name]} {
        incr banned
        if {$banned <= 10} { fail "banned fractional-drive cell [$inst getName] ($name)" }
    }
    if {[dict exists $kit_banned $name]} {
        incr banned
        if {$banned <= 10} { fail "cell [$inst getName] ($name) is on the kit update's ban list" }
    }
    set sequential [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $name]
    if {[string match *_SL $name] && $sequential} {
        incr banned
        if {$banned <= 10} { fail "banned SLVT sequential cell [$inst getName] ($name)" }
    }
    # Fill that finish.tcl places is no logic and leaves utilization out; taps and end caps count.
    set fill [expr {[regexp {^(FILLER|TAPCELL_WITH_FILLER)} $name] && [string match FILLER_* [$inst getName]]}]
    if {!$fill} {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $name]} continue
    incr cells
    if {[string match *_SL $name]} { incr slvt }
}
if {$cells == 0} {
    fail "no standard cell found in $target"
    exit 1
}
set share [expr {100.0 * $slvt / $cells}]
puts [format "cells %d, SLVT %d (%.1f%%), banned %d" $cells $slvt $share $banned]
if {$share > 35.0} {
    fail [format "SLVT share %.1f%% is over 35%%" $share]
}

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "cell area %.0f um2, macro area %.0f um2, core %.0f um2, utilization %.1f%%" \
    $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

if {[llength $failures] > 0} {
    puts "check_cells: [llength $failures] failures"
    exit 1
}
puts "check_cells: PASS"
