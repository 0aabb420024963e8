source flow/common.tcl
read_db $build/eco.odb
source $platform/setRC.tcl
set block [ord::get_db_block]
set reports $build/reports

# FILL
# FILLER is two sites wide and TAPCELL_WITH_FILLER three, so together they close every gap that
# detailed placement leaves. The filler placer matches each gap's Vt, so every flavour is listed.
set fill_masters {}
foreach vt {L R SL} {
    lappend fill_masters FILLER_ASAP7_75t_$vt TAPCELL_WITH_FILLER_ASAP7_75t_$vt
}
filler_placement $fill_masters
utl::redirectStringBegin
check_placement -verbose
set placement_log [utl::redirectStringEnd]
puts -nonewline $placement_log
if {[regexp {ERROR|WARNING} $placement_log]} {
    error "check_placement is not clean after fill"
}

# Each row must be covered from end to end, so that every n-well reaches a tap.
set spans [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    dict lappend spans [$cell yMin] [list [$cell xMin] [$cell xMax]]
}
set site_count 0
set rows_with_gaps 0
foreach row [$block getRows] {
    set box [$row getBBox]
    incr site_count [$row getSiteCount]
    set covered 0
    if {[dict exists $spans [$box yMin]]} {
        foreach span [dict get $spans [$box yMin]] {
            lassign $span left right
            set left [expr {max($left, [$box xMin])}]
            set right [expr {min($right, [$box xMax])}]
            if {$right > $left} {
                incr covered [expr {$right - $left}]
            }
        }
    }
    if {$covered != [$box xMax] - [$box xMin]} {
        incr rows_with_gaps
    }
}
puts "rows checked for gaps: [llength [$block getRows]], $site_count sites"
if {$site_count == 0 || $rows_with_gaps > 0} {
    error "$rows_with_gaps rows are not filled end to end"
}

# SUPPLY PINS
global_connect
set open_supply 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supply
        }
    }
}
if {$open_supply > 0} {
    error "$open_supply supply pins are on no net"
}

# The platform gives M8 and M9 no resistance, which stops any drop analysis on the mesh. These are
# the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# OUTPUTS
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# CONSTRAINTS AS BUILT
set ::clock_tree_built 1
read_sdc constraints/func.sdc
write_sdc $build/final.sdc
