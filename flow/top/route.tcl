# Top routing on M2 to M7, then fill
set results $::env(RESULTS)
set_thread_count 12
set corners {SS FF}
source flow/scripts/corners.tcl
source flow/scripts/constraints.tcl
source flow/scripts/stages.tcl
read_liberty -corner SS $::env(PARTITION_LIB)
read_liberty -corner FF $::env(PARTITION_FAST_LIB)
read_db $results/5_cts.odb
set ::clock_tree_built 1
read_stage_constraints $::env(SDC_FILES)

set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# M8 and M9 carry only the supply mesh. M1 serves only pin access.
set_routing_layers -signal M2-M7 -clock M4-M7

# Half of M2 and a third of M3 are held back for pin access, as in the partition. Over the
# partitions only M7 is free, since their abstracts block M1 to M6.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2


# Global route stops with an error where it overflows.
set reports $results/reports
pin_access
global_route -congestion_report_file $reports/6_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_slack

# repair with the routes' parasitics, rerouting only the nets that change
repair_design -slew_margin 20 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_route_congestion_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -skip_last_gasp
foreach round {1 2} {
    repair_timing -hold -hold_margin 15
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/6_route_congestion_hold_$round.rpt
    estimate_parasitics -global_routing
    report_corner_slack
}
write_db $results/6_0_global_route.odb

# detailed route
detailed_route -output_drc $reports/6_route_drc.rpt -drc_report_iter_step 5 -verbose 1
if {![design_is_routed]} {
    utl::error FLW 50 "some nets are left unrouted"
}

write_db $results/6_1_detailed_route.odb

# fill in each Vt's own cells, so that every implant row is continuous
set fill_cells {}
foreach vt {L R SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

report_design_area
write_db $results/6_route.odb
