# pic_partition timing view at one corner, and at SS the abstract, from the final database of the
# frozen or the ECO design. The session's thread count comes from its command line.
set results $::env(RESULTS)
set corner $::env(CORNER)

# One corner a session: with several loaded, every view would take the slow clock-to-output.
set corners [list $corner]
source flow/scripts/corners.tcl
source flow/scripts/constraints.tcl
read_db $results/6_final.odb

# The functional SDC alone. A driving cell on the clock port would be counted into every arc, and
# the top drives these ports itself. scan_en stays free, so that the view keeps its scan arcs.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILES)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
read_spef $results/6_final.spef

set views $results/views
set name pic_partition_[string tolower $corner]
file mkdir $views
write_timing_model -library_name $name -cell_name pic_partition $views/$name.lib

# The abstract is the same at every corner. It keeps the M6 supply straps as pins, for the top's vias.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/pic_partition.lef
}
