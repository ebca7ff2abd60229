# herderite_pic: one mode's SDC with the port reference resolved on the final database
#
# The port budgets count from the register nearest the mean clock arrival of the top's registers,
# as the top's sign-off and its timing views pick it. A flat session would pick it among the
# partitions' registers as well, which are four fifths of all and run up to 28 ps earlier at FF
# (run r13), so flat timing reads the SDC that this session writes.
set corners {SS FF}
source flow/scripts/corners.tcl
source flow/scripts/constraints.tcl
read_liberty -corner SS $::env(PARTITION_LIB)
read_liberty -corner FF $::env(PARTITION_FAST_LIB)
read_db $::env(ODB)
if {$::env(SPEF) ne "none"} {
    foreach corner $corners {
        read_spef -corner $corner $::env(SPEF)
    }
}

set ::clock_tree_built 1
read_constraints $::env(SDC_FILES)
set_propagated_clock [all_clocks]
if {![array size ::clock_arrival::chosen]} {
    utl::error FLW 120 "$::env(SDC_FILES) chose no port reference"
}
set reference [lindex [split [lindex [array names ::clock_arrival::chosen] 0] ,] 1]
if {[string match u_part* $reference]} {
    utl::error FLW 121 "the port reference $reference lies in a partition"
}
write_sdc $::env(OUT)
utl::info FLW 122 "port reference $reference, written to $::env(OUT)"
