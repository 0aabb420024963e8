source flow/common.tcl
set kit $::env(ECO_KIT)
read_db $::env(ECO_BASE_DB)
source $kit/setRC.tcl
source $kit/dont_use.tcl
set_dont_use $kit_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set db [ord::get_db]
set reports $build/reports

# BASE WITH THE UPDATED KIT
# The parasitics come from the updated extraction rules, written by a session of their own.
# Extraction annotates one corner, so both read the SPEF. They are read before the constraints,
# whose port budgets take the register nearest the mean clock arrival as reference, and again
# after them for the output loads.
foreach corner {ss ff} {
    read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
    read_spef -corner $corner $::env(ECO_SPEF)
}

proc report_eco {file} {
    utl::teeFileBegin $file
    report_wns
    report_tns
    report_worst_slack -max
    report_worst_slack -min
    foreach corner {ss ff} {
        puts "worst hold $corner [format %.2f [worst_slack -min -corner $corner]]"
    }
    report_design_area
    utl::teeFileEnd
}
report_eco $reports/eco_before.txt

# BANNED INSTANCES
# The base flow already leaves out every cell that the update bans, so none is expected here.
# A banned cell would need a new footprint, legalization and routing, which this ECO does not do.
set banned {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $kit_dont_use} {
        lappend banned "[$inst getName] ([[$inst getMaster] getName])"
    }
}
puts "banned instances in the base: [llength $banned]"
if {[llength $banned]} {
    error "the base holds [llength $banned] banned instances, first [lindex $banned 0]"
}

# VT SWAP
# The slower wires cost the long register-to-register paths most. Logic cells on every path
# within the margin at SS go to their SLVT twin, which has the same footprint, so no cell moves
# and no wire changes. Flops, latches, clock gates and clock cells keep their Vt, and the SLVT
# share stays within its limit.
set margin 15.0
set slvt_limit 35.0

set counted 0
set slvt 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} $name]} continue
    incr counted
    if {[string match *_SL $name]} {
        incr slvt
    }
}

# Every swap is reported to the global router, which crashes unless its incremental mode is on.
# Ending that mode would drop the wires of each net that a swap touched, so it is left open.
global_route -start_incremental
set swaps [open $reports/eco_swaps.txt w]
for {set pass 1} {$pass <= 8} {incr pass} {
    set count 0
    foreach path_end [find_timing_paths -path_delay max -corner ss -group_path_count 1000 \
                          -endpoint_path_count 1 -slack_max $margin] {
        foreach pin [[$path_end path] pins] {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || $iterm eq ""} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {![regexp {^(\w+)_ASAP7_75t_(L|R)$} [$master getName] -> base vt]} continue
            if {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $base]} continue
            set on_clock 0
            foreach pin_term [$inst getITerms] {
                set net [$pin_term getNet]
                if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                    set on_clock 1
                }
            }
            if {$on_clock} continue
            set twin [$db findMaster ${base}_ASAP7_75t_SL]
            if {$twin eq "NULL" || [$twin getName] in $kit_dont_use} continue
            if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
                error "[$twin getName] differs in size from [$master getName]"
            }
            if {100.0 * ($slvt + 1) / $counted > $slvt_limit} {
                error "the SLVT share would pass $slvt_limit%"
            }
            $inst swapMaster $twin
            puts $swaps "[$inst getName] [$master getName] [$twin getName]"
            incr count
            incr slvt
        }
    }
    puts [format "VT swap pass %d: %d cells, worst setup %.2f ps, worst hold %.2f ps" \
              $pass $count [worst_slack -max] [worst_slack -min]]
    if {$count == 0} break
}
close $swaps
puts [format "SLVT share %.1f%% of %d cells" [expr {100.0 * $slvt / $counted}] $counted]

if {![design_is_routed -verbose]} {
    error "some nets are not routed"
}
report_eco $reports/eco_estimated.txt

# OUTPUTS
# Written before any extraction, which would drop the router's patches from this session.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
