set build $::env(FLOW_BUILD)
read_db $build/floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6 over cells and SRAMs, and an M8 and M9 mesh whose
# M9 straps are the block's supply pins.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 4.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M6 and M8 run parallel, so the mesh comes down to the M5 straps in stacked vias. The default via
# arrays above M6 break the cut spacing rules of V6 and V8, so their pitch is widened. A stack that
# fills the 1.6 um M8 strap leaves an M6 landing taller than the 640 nm that M6 allows, so a stack
# has at most four rows of cuts.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM GRID
# The SRAM supply pins are 96 nm M4 bars across the macro. Each macro gets its own M5 straps, tied to
# the core M6 straps that run over it and to the M8 mesh. The straps are 1.08 um apart for each net,
# so that current reaches every bar at several points, even across the 6 um command FIFOs. The M8
# mesh, at 5.4 um for each net, crosses every macro several times.
define_pdn_grid -name sram -macro -default -halo {2.0 2.0 2.0 2.0} -orient {R0 R180 MX MY}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 4

# An M5 strap that only grazes the end of an SRAM supply bar gets no via, which is reported once per bar.
suppress_message PDN 110
pdngen

# CHECKS
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $build/pdn.odb
