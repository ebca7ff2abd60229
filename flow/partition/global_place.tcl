# pic_partition global placement
set results $::env(RESULTS)
set_thread_count 4
source flow/scripts/libraries.tcl
source flow/scripts/constraints.tcl
read_db $results/3_pdn.odb
read_constraints $::env(SDC_FILES)

# The flow leaves scan_en free, so that repair buffers it and times the shift paths too.
unset_case_analysis [get_ports scan_en]

# Scan flops. Each DFFHQN becomes the SDFH of its drive, which also has only QN. Its enable joins
# scan_en, and its scan input takes its own QN until the chains are stitched, so that no input
# floats and no functional path gains a second endpoint.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [dict get $nets QN]
    incr swapped
}
utl::info FLW 7 "$swapped flops swapped to scan flops"
global_connect

# Every endpoint must be timed, from a clocked start.
if {![check_setup -verbose]} {
    utl::error FLW 8 "check_setup found unconstrained or unclocked logic"
}

# wire estimates, with the clock on M5
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# timing-driven placement, synthesis buffers out and port buffers in
set_dont_use $dont_use_cells
remove_buffers
buffer_ports
global_placement -timing_driven -density 0.62 -pad_left 1 -pad_right 1

# Port registers go to their pins; legalization and repair follow in the next stage.
source flow/scripts/port_registers.tcl
place_port_registers 20 3 {clk rst_n scan_en scan_in scan_out}

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $results/4_1_global_place.odb
