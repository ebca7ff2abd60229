# pic_partition ECO: threshold-voltage swaps of the ECO's own cells on the routed database
#
# Global-route parasitics read the new cones' setup up to 58 ps too well (first full run of the ECO
# stage: +13.4 ps there, -44.2 ps extracted). This stage times the routed database with extracted
# parasitics, as the final stage does, and moves the ECO's cells on every SS path under the margin
# to the SLVT flavour of the same cell. The flavours share footprint and pins, so the wires stand.
# Extraction drops the router's patches from the database, so it runs in two sessions:
#   VT_MODE=plan   reads 6_eco.odb, extracts, chooses the swaps and writes them to VT_LIST;
#   VT_MODE=apply  reads 6_eco.odb again, applies VT_LIST and writes 6_eco_vt.odb.
set results $::env(RESULTS)
set mode $::env(VT_MODE)
set list_file $::env(VT_LIST)
set corners {SS FF}
source flow/scripts/corners.tcl
source flow/scripts/constraints.tcl
source flow/scripts/stages.tcl
read_db $results/6_eco.odb
set block [ord::get_db_block]
set db [ord::get_db]

# the cell of flavour SL with the same function and size
proc slvt_master {master} {
    if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master -> base flavour] || $flavour eq "SL"} {
        return ""
    }
    return ${base}_ASAP7_75t_SL
}

# cells that the ECO stage created: its gates are named eco_*, its registers are those of the
# changed list that the frozen database did not have
proc eco_cell {name} {
    expr {[string match eco_* $name] || [string match {u_config.run_factor*} $name]
          || [string match {u_residual.factor*} $name]}
}

if {$mode eq "apply"} {
    set file [open $list_file]
    set count 0
    foreach line [split [read $file] \n] {
        if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
            continue
        }
        lassign $line name from to
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
            utl::error FLW 90 "swap list names $name as $from, which the database does not have"
        }
        $inst swapMaster [$db findMaster $to]
        incr count
    }
    close $file
    utl::info FLW 91 "$count ECO cells moved to SLVT"
    write_db $results/6_eco_vt.odb
    exit
}

set ::clock_tree_built 1
read_stage_constraints $::env(SDC_FILES)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file rootname $list_file].spef
write_spef $spef
foreach corner $corners {
    read_spef -corner $corner $spef
}
report_corner_slack

# Rounds: every ECO cell on a path under the margin goes to SLVT, until no path under the margin
# has an ECO cell left to swap.
set margin 10.0
set swaps {}
for {set round 1} {$round <= 10} {incr round} {
    set changed 0
    foreach path [find_timing_paths -path_delay max -scenes SS -group_path_count 400 -endpoint_path_count 1 \
                      -slack_max $margin] {
        foreach pin [[$path path] pins] {
            if {[$pin is_top_level_port]} {
                continue
            }
            set inst [sta::sta_to_db_inst [$pin instance]]
            set inst_name [$inst getName]
            if {![eco_cell $inst_name]} {
                continue
            }
            set from [[$inst getMaster] getName]
            set to [slvt_master $from]
            if {$to eq "" || [$db findMaster $to] eq "NULL"} {
                continue
            }
            replace_cell [$pin instance] [lindex [get_lib_cells */$to] 0]
            lappend swaps [list $inst_name $from $to]
            incr changed
        }
    }
    utl::info FLW 92 "round $round: $changed ECO cells moved to SLVT"
    report_corner_slack
    if {!$changed} {
        break
    }
}

# The list names each cell once, with its master in 6_eco.odb and its last flavour.
set first [dict create]
set last [dict create]
foreach swap $swaps {
    lassign $swap name from to
    if {![dict exists $first $name]} {
        dict set first $name $from
    }
    dict set last $name $to
}
set file [open $list_file w]
puts $file "# ECO cells moved to SLVT on extracted parasitics (eco/partition_vt.tcl): instance, 6_eco master, new master"
foreach name [lsort [dict keys $first]] {
    puts $file [list $name [dict get $first $name] [dict get $last $name]]
}
close $file
utl::info FLW 93 "[dict size $first] ECO cells in the swap list"

# what is left under the margin, and hold at FF on the swapped cells' paths
report_checks -path_delay max -scenes SS -group_path_count 10 -format end
report_checks -path_delay min -scenes FF -group_path_count 10 -format end
