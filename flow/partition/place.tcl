# pic_partition electrical repair, legal placement and placed timing at SS
set results $::env(RESULTS)
set_thread_count 4
source flow/scripts/libraries.tcl
source flow/scripts/constraints.tcl
read_db $results/4_1_global_place.odb
read_constraints $::env(SDC_FILES)

# The flow leaves scan_en free, so that repair buffers it and times the shift paths too.
unset_case_analysis [get_ports scan_en]

# wire estimates, with the clock on M5
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# repair at SS
set_dont_use $dont_use_cells
repair_design
# Legalization costs a few picoseconds after repair, so repair aims above zero.
repair_timing -setup -skip_last_gasp -setup_margin 10

# legal placement
detailed_placement
# No optimize_mirroring here: it takes its candidate cells in the order of a hash of their
# addresses in memory, so two runs of one database mirrored 20,956 and 20,957 cells of the
# partition (run r19) and the layouts parted from there. The later legalizations reset most
# of its flips in any case.
check_placement -verbose
estimate_parasitics -placement

# reports
set reports $results/reports
file mkdir $reports
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -unique_paths_to_endpoint \
    -fields {slew cap fanout input_pins} -digits 1 > $reports/4_place_setup.rpt
report_checks -path_delay max -group_path_count 2000 -endpoint_path_count 1 -format end > $reports/4_place_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.rpt

write_db $results/4_place.odb
write_def $results/4_place.def
