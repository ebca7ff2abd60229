# No path runs straight from one partition into another: every partition port is registered at the
# top as well (specification, section Partition ports). The check traces the timing fan-in of each
# partition's inputs through the top's netlist, with the partition as its timing view, and fails
# when the cone reaches an output pin of any partition. Through a register it reaches only the
# register's clock pin and the tree behind it, so only a path with no register on the way counts.
# The lockup latches of the scan links count as registers.
#
# Environment: NETLIST (the top's netlist), DESIGN (its module), PARTITION_LIB (the partition's
# Liberty view), PARTITION_CELL (the partition's cell name), PARTITION_COUNT (the instances that
# the netlist must hold).
proc fail {message} {
    puts "FAIL partition paths: $message"
    exit 1
}

foreach name {NETLIST DESIGN PARTITION_LIB PARTITION_CELL PARTITION_COUNT} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
foreach file [list $::env(NETLIST) $::env(PARTITION_LIB)] {
    if {![file readable $file]} {
        fail "$file is missing"
    }
}

# The kit's cells at one corner give the arcs; only the structure counts here.
suppress_msg 1212 1111
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group [list AO_${vt}_SS_nldm_211120 INVBUF_${vt}_SS_nldm_220122 OA_${vt}_SS_nldm_211120 \
            SIMPLE_${vt}_SS_nldm_211120] {
        read_liberty $lib_dir/asap7sc7p5t_$group.lib.gz
    }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $::env(PARTITION_LIB)
read_verilog $::env(NETLIST)
if {[catch {link_design $::env(DESIGN)} result]} {
    fail "link: $result"
}

# Taps, fill and decaps have no timing view. Any other cell without one would cut a cone short.
set unlinked {}
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL" && ![regexp {^(TAPCELL|FILLER|DECAP)} [get_name [$inst cell]]]} {
        lappend unlinked "[get_full_name $inst] ([get_name [$inst cell]])"
    }
}
if {[llength $unlinked]} {
    fail "[llength $unlinked] instances have no timing view: [lrange $unlinked 0 9]"
}

set partitions [get_cells -filter "ref_name == $::env(PARTITION_CELL)" *]
if {[llength $partitions] != $::env(PARTITION_COUNT)} {
    fail "[llength $partitions] instances of $::env(PARTITION_CELL), $::env(PARTITION_COUNT) expected"
}

# A lockup latch on a scan link between partitions counts as the link's register: its data arc
# is cut, so the cone stops there as it does at a flop.
set latches [get_lib_cells -quiet {*/DHLx* */DLLx*}]
if {[llength $latches]} {
    set_disable_timing -from D -to Q $latches
}

set checked 0
set straight {}
foreach part $partitions {
    set name [get_full_name $part]
    set inputs [get_pins -of_objects $part -filter "direction == input"]
    if {![llength $inputs]} {
        fail "$name has no input pins"
    }
    incr checked [llength $inputs]
    foreach pin [get_fanin -to $inputs -flat -trace_arcs timing] {
        set inst [$pin instance]
        if {[get_name [$inst cell]] eq $::env(PARTITION_CELL) && [get_property $pin direction] eq "output"} {
            lappend straight "[get_full_name $pin] into $name"
        }
    }
}
foreach line [lrange $straight 0 19] {
    puts "straight path: $line"
}
if {[llength $straight]} {
    fail "[llength $straight] partition outputs reach a partition's inputs with no register between"
}
puts "PASS partition paths: no path runs straight between partitions ([llength $partitions] instances, $checked input pins traced)"
