set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
set macro_masters {fakeram_256x128 fakeregfile_128x64 fakeregfile_32x46 fakeregfile_64x64}
file mkdir $build/reports

# LIBRARIES
# Known mismatches between the kit's corner views, and the SRAM views read once per corner.
source $platform/liberty_suppressions.tcl
suppress_message STA 1111
suppress_message STA 1140

define_corners ss ff
foreach corner {ss ff} {
    set tag [string toupper $corner]
    foreach vt {LVT RVT SLVT} {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    # The SRAM models have one typical view, used at both corners.
    foreach macro $macro_masters {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}
