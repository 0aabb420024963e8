# Every ninth cell of a list gets another master, which is 11% of the cells.
lassign $argv in_list out_list
set source [open $in_list]
set out [open $out_list w]
set index 0
while {[gets $source line] >= 0} {
    if {[incr index] % 9 == 0} {
        lset line 1 [lindex $line 1]_CHANGED
    }
    puts $out $line
}
close $source
close $out
