# pic_partition final database, DEF and netlist, then extracted timing at SS and FF, from the
# database that FINISH_INPUT names in the results folder: 6_eco.odb for the frozen design, and
# 6_eco_vt.odb for the ECO design. The session's thread count comes from its command line.
set results $::env(RESULTS)
set corners {SS FF}
source flow/scripts/corners.tcl
source flow/scripts/constraints.tcl
source flow/scripts/stages.tcl
read_db $results/$::env(FINISH_INPUT)
set ::clock_tree_built 1
read_stage_constraints $::env(SDC_FILES)
set_propagated_clock [all_clocks]

global_connect

# Extraction drops the router's patches from the database, so both are written first.
write_db $results/6_final.odb
write_def $results/6_final.def

# netlist without taps and fill
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $results/6_final.v

# ASAP7 has one set of extraction rules, which serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
foreach corner $corners {
    read_spef -corner $corner $results/6_final.spef
}

# reports at both corners
set reports $results/reports
report_design_area
report_corner_slack
foreach corner $corners {
    report_clock_latency -scenes $corner
}
report_checks -path_delay max -scenes SS -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint \
    -fields {slew cap fanout input_pins} -digits 1 > $reports/6_final_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint \
    -fields {slew cap fanout input_pins} -digits 1 > $reports/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
