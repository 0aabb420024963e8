set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
file mkdir $views

# The kit update's views take its own extraction rules.
set rules $platform/rcx_patterns.rules
if {[info exists ::env(VIEW_RULES)]} {
    set rules $::env(VIEW_RULES)
}

# One corner a session, because with two loaded the fast view takes the slow clock-to-output.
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
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_32x46 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(VIEW_DB)

# The scan shift mode gives only its constraints as built.
if {[info exists ::env(VIEW_MODE)] && $::env(VIEW_MODE) ne "func"} {
    set ::clock_tree_built 1
    read_sdc constraints/$::env(VIEW_MODE).sdc
    write_sdc $views/rendezvous_engine_$::env(VIEW_MODE).sdc
    exit
}

# CONSTRAINTS
# write_timing_model counts a port's driving cell into every arc, so the views are written from a
# copy of the SDC without set_driving_cell. The user of the view supplies the driver.
proc without_drivers {mode} {
    set source [open constraints/$mode.sdc]
    set text [read $source]
    close $source
    if {![regsub -all -line {^set_driving_cell .*$} $text {} text]} {
        error "constraints/$mode.sdc has no set_driving_cell line to leave out"
    }
    set path $::views/rendezvous_engine_${mode}_no_drivers.sdc
    set copy [open $path w]
    puts -nonewline $copy $text
    close $copy
    return $path
}

# PARASITICS
# The kit's extraction rules have one corner, so every corner's SPEF comes from the same rules.
# They are read before the constraints, whose port budgets take the register nearest the mean
# clock arrival as reference, and again after them for the output loads.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $views/rendezvous_engine_$corner.spef
read_spef $views/rendezvous_engine_$corner.spef
set ::clock_tree_built 1
read_sdc [without_drivers func]
read_spef $views/rendezvous_engine_$corner.spef

# VIEWS
write_timing_model -library_name rendezvous_engine_$corner $views/rendezvous_engine_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/rendezvous_engine.lef
    write_verilog $views/rendezvous_engine.v
    write_sdc $views/rendezvous_engine_func.sdc
}
# The session's own log sits in the same folder and is written only at exit, so only views count.
foreach file [glob $views/*.lib $views/*.lef $views/*.v $views/*.sdc $views/*.spef] {
    if {[file size $file] == 0} {
        error "$file is empty"
    }
}
