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

# OpenSTA passes no clock edge through an ICG cell whose SE is held at 1. With scan_en held at its
# port, as the shift SDC holds it, the mean arrival would count only the registers outside the
# clock gates, and the port budgets would count from another register than in func mode (run r16:
# u_llr_memory.macro_address[1][1] in shift against a soft-store register in func, and shift hold
# at FF missed by 1.0 ps on two coefficient inputs in flat timing). The clock tree is the same in
# both modes, so the SDC is read with the hold on the scan flops' select pins instead, as flat
# timing times shift mode, and the hold goes back to the port before the SDC is written.
set port_hold {^(\s*)set_case_analysis 1 \[get_ports \{?scan_en\}?\]\s*$}
set scan_flops [get_cells -quiet -filter "ref_name =~ SDF*" *]
set read_files {}
set moved 0
foreach file $::env(SDC_FILES) {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {[regexp -line $port_hold $text]} {
        if {![llength $scan_flops]} {
            utl::error FLW 123 "$file holds scan_en at its port, and the database has no scan flops"
        }
        set text [regsub -line $port_hold $text \
            {\1set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "lib_pin_name == SE"]}]
        set file $::env(OUT).read.sdc
        set handle [open $file w]
        puts -nonewline $handle $text
        close $handle
        incr moved
    }
    lappend read_files $file
}
read_constraints $read_files
set_propagated_clock [all_clocks]
if {$moved} {
    unset_case_analysis [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
    set_case_analysis 1 [get_ports scan_en]
    utl::info FLW 124 "port reference chosen with scan_en held at the select pins of [llength $scan_flops] scan flops"
}
if {![array size ::clock_arrival::chosen]} {
    utl::error FLW 120 "$::env(SDC_FILES) chose no port reference"
}
set reference [lindex [split [lindex [array names ::clock_arrival::chosen] 0] ,] 1]
if {[string match u_part* $reference]} {
    utl::error FLW 121 "the port reference $reference lies in a partition"
}
write_sdc $::env(OUT)
utl::info FLW 122 "port reference $reference, written to $::env(OUT)"
