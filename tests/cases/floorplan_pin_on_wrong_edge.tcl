read_db $::env(IN_DB)

# Move one rail completion bit from its band on the east edge to the west edge.
set die [[ord::get_db_block] getDieArea]
set y [expr {([$die yMin] + [$die yMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
place_pin -pin_name {rail_cpl_data[5]} -layer M4 -location [list 0 $y] -force_to_die_boundary

write_db $::env(OUT_DB)
