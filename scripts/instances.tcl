read_db $::env(CHECK_DB)

# One line per standard cell: name, master, location and orientation. Fill is left out, since the
# filler placer renames and replaces it freely.
set out [open $::env(CHECK_LIST) w]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[regexp {^(FILLER|TAPCELL_WITH_FILLER)} [$master getName]] && [string match FILLER_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    puts $out [list [$inst getName] [$master getName] $x $y [$inst getOrient]]
}
close $out
