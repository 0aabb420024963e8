source flow/common.tcl
read_db $build/final.odb
set reports $build/reports
# EXTRACTION
# Ahead of the constraints, whose port budgets take the register nearest the mean clock arrival
# as reference when they are read, and read again after them for the output loads.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner {ss ff} {
    read_spef -corner $corner $build/final.spef
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
foreach corner {ss ff} {
    read_spef -corner $corner $build/final.spef
}

# REPORTS
utl::teeFileBegin $reports/final_summary.txt
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
foreach corner {ss ff} {
    puts "worst hold $corner [format %.2f [worst_slack -min -corner $corner]]"
}
report_design_area
utl::teeFileEnd
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/final_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/final_hold.txt
