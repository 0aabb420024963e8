set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
set macro_masters {fakeram_256x128 fakeregfile_128x64 fakeregfile_32x46 fakeregfile_64x64}
file mkdir $build/reports

# ROUTING LAYERS
# M8 and M9 carry only the supply mesh. The global router gives the clock range to clock nets that
# reach no register clock pin: the tree's trunk and the SRAM branches, about 370 nets. They take
# M6 and M7, whose resistance per micron is about 60% of M4's and M5's in the kit's layer figures.
# On M4 to M7, global route had guided the 135.9 um branch of u_record_queue.u_fifo_lo onto M4 and
# M5; extracted, it came 15.6 ps later than its global-route estimate, and no size of its buffers
# brought it back into its window (flow-25). The nets into the flops keep the signal layers.
proc set_flow_routing_layers {} {
    set_routing_layers -signal M2-M7 -clock M6-M7
}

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
