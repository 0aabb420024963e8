set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
set corner $::env(VIEW_CORNER)
set views $build/views
file mkdir $views

# One corner a session, because with both loaded the fast view takes the slow clock-to-output.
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
read_db $build/final.odb

# CONSTRAINTS
# write_timing_model counts a port's driving cell into every arc, so the views are written from a
# copy of the SDC without set_driving_cell. The user of the view supplies the driver.
set source [open constraints/func.sdc]
set text [read $source]
close $source
if {![regsub -all -line {^set_driving_cell .*$} $text {} text]} {
    error "constraints/func.sdc has no set_driving_cell line to leave out"
}
set copy [open $views/rendezvous_engine_views.sdc w]
puts -nonewline $copy $text
close $copy
set ::clock_tree_built 1
read_sdc $views/rendezvous_engine_views.sdc

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/rendezvous_engine_$corner.spef
read_spef $views/rendezvous_engine_$corner.spef

# VIEWS
write_timing_model -library_name rendezvous_engine_$corner $views/rendezvous_engine_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/rendezvous_engine.lef
    write_verilog $views/rendezvous_engine.v
    write_sdc $views/rendezvous_engine.sdc
}
foreach file [glob $views/*] {
    if {[file size $file] == 0} {
        error "$file is empty"
    }
}
