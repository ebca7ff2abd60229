# herderite_pic timing view at one corner, and at SS the abstract, from the final database
set corner $::env(CORNER)
set out $::env(OUT_DIR)

# One corner a session: with several loaded, every view would take the slow clock-to-output.
set corners [list $corner]
source flow/scripts/corners.tcl
source flow/scripts/constraints.tcl
read_liberty -corner $corner $::env(PARTITION_LIB)
read_db $::env(ODB)

# The functional SDC without its board drivers. A driving cell on the clock port would be counted
# into every arc, and whoever reads the view sets its own drivers. The set_driving_cell lines are
# dropped from a copy, since OpenSTA has no command that takes a driving cell off a port again.
set source [open $::env(SDC_FILE)]
set lines [split [read $source] \n]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[lsearch -regexp $kept {set_driving_cell}] >= 0 || [lsearch -regexp $kept {\\$}] >= 0} {
    utl::error FLW 60 "$::env(SDC_FILE) has a driving cell or a continued line that the view cannot drop"
}
file mkdir $out
set derived $out/herderite_pic_views_[string tolower $corner].sdc
set sink [open $derived w]
puts $sink [join $kept \n]
close $sink
utl::info FLW 61 "[expr {[llength $lines] - [llength $kept]}] set_driving_cell lines left out of $derived"

# scan_en stays free, so that the view keeps its scan arcs.
set ::clock_tree_built 1
read_constraints [list $derived]
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set name herderite_pic_[string tolower $corner]
write_timing_model -library_name $name -cell_name herderite_pic $out/$name.lib

# The abstract is the same at every corner.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/herderite_pic.lef
}
