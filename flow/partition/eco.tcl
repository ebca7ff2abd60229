# pic_partition ECO on the routed database: input port buffers moved to their pins
set results $::env(RESULTS)
set_thread_count 8
set corners {SS FF}
source flow/scripts/corners.tcl
source flow/scripts/constraints.tcl
source flow/scripts/stages.tcl
source flow/scripts/eco_route.tcl
set reports $results/reports
set repaired $results/6_eco_repair.odb
set access_nets $results/6_eco_access_nets.txt

# A detailed route that stops on DRT-1231 leaves the router's copy of the design half done, so the
# route runs in sessions of its own from the repaired database (step route). Each attempt that
# stops so routes the nets of the pins that it names afresh too, as the first clean rebuild of the
# partition needed (pin SE of a ring register in lane 2).
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "route"} {
    read_db $repaired
    source $platform/setRC.tcl
    set_routing_layers -signal M2-M6 -clock M4-M6
    eco_route_step $reports/6_eco_drc.rpt $access_nets $results/6_eco.odb
    exit
}

if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "extract"} {
    read_db $results/6_route.odb
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $results/6_eco_extracted.spef
    exit
}

read_db $results/6_route.odb
set ::clock_tree_built 1
read_stage_constraints $::env(SDC_FILES)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# Hold margin for the placed contexts. Alone, the partition takes its clock from the SDC's driving
# cell, whose early delay came out 2.5 ps above its late one; in the top, one clock buffer drives
# both ends of each path, and flat timing read the worst internal hold path 3.4 ps worse than the
# partition alone (-0.4 ps against +3.0 ps, on the tree database of run r15's top). So each hold
# endpoint at FF under 6 ps on the extracted routes gets the register that launches its worst path
# swapped to a slower threshold voltage of the same footprint (SLVT, then LVT, then RVT), kept
# only where every path through the register keeps 10 ps of setup slack at SS and the endpoint
# gains. The cells keep their places and wires.
set hold_margin 6.0
set setup_floor 10.0
# Extraction drops the router's patches from the database it runs on, so it runs in a session of
# its own (step extract).
set ::env(ECO_STEP) extract
file delete $results/6_eco_extracted.spef
if {[catch {exec [info nameofexecutable] -exit -no_init -threads 8 [info script] >@ stdout 2>@ stderr} \
        message] || ![file exists $results/6_eco_extracted.spef]} {
    utl::error FLW 70 "extraction for the hold margin did not run: $message"
}
unset ::env(ECO_STEP)
foreach corner $corners {
    read_spef -corner $corner $results/6_eco_extracted.spef
}
report_corner_slack

proc slower_cell {name} {
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> base vt]} {
        return ""
    }
    set next [dict get {SL L L R R {}} $vt]
    if {$next eq ""} {
        return ""
    }
    return $base$next
}

proc picoseconds {seconds} {
    return [expr {$seconds * 1e12}]
}

set swapped {}
set tried {}
for {set round 1} {$round <= 50} {incr round} {
    set ends [find_timing_paths -path_delay min -scenes FF -slack_max $hold_margin -group_path_count 200 \
        -endpoint_path_count 1]
    set done 1
    foreach end $ends {
        set start [get_property $end startpoint]
        set start_name [get_full_name $start]
        set end_name [get_full_name [$end pin]]
        if {[$start is_top_level_port] || $end_name in $tried} {
            continue
        }
        set inst [get_cells [get_full_name [$start instance]]]
        set inst_name [get_full_name $inst]
        set master [get_property $inst ref_name]
        set slower [slower_cell $master]
        if {$slower eq ""} {
            lappend tried $end_name
            continue
        }
        # Pin properties come in the session's unit (ps), path ends in seconds.
        set before [picoseconds [$end slack]]
        set outputs [get_pins -of_objects $inst -filter "direction == output"]
        replace_cell $inst [lindex [get_lib_cells */$slower] 0]
        set setup 1e30
        foreach pin $outputs {
            set setup [expr {min($setup, [get_property $pin slack_max])}]
        }
        set after [get_property [get_pins $end_name] slack_min]
        if {$setup < $setup_floor || $after <= $before} {
            replace_cell $inst [lindex [get_lib_cells */$master] 0]
            lappend tried $end_name
            utl::info FLW 71 [format "%s stays %s: hold at %s %.1f to %.1f ps, setup %.1f ps" $inst_name \
                $master $end_name $before $after $setup]
        } else {
            lappend swapped $inst_name
            utl::info FLW 72 [format "%s to %s: hold at %s %.1f to %.1f ps, setup through it %.1f ps" \
                $inst_name $slower $end_name $before $after $setup]
        }
        set done 0
        break
    }
    if {$done} {
        break
    }
}
report_corner_slack
utl::info FLW 73 "[llength [lsort -unique $swapped]] registers swapped to a slower threshold voltage for hold in the placed contexts"
foreach end [find_timing_paths -path_delay min -scenes FF -slack_max $hold_margin -group_path_count 20 -endpoint_path_count 1] {
    utl::info FLW 74 [format "left under the margin: %s %.1f ps" [get_full_name [$end pin]] [picoseconds [$end slack]]]
}

# The placer drew some input buffers up to 100 um from their pins, towards the SRAMs that the port
# registers feed. The pin's wire, driven by the top's repeater flop, then reached 323 ps of slew
# at sign-off against the 320 ps limit. Each input buffer more than 40 um from its pin moves to
# the pin as a BUFx4, followed there by a BUFx2 that drives the long wire. Without the second
# stage, the wire's delay left the input paths and they missed hold by up to 6 ps at FF; their
# setup has over 200 ps to spare at SS.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {40 * $dbu}]
set core [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set moves {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set iterms [[$bterm getNet] getITerms]
    if {[llength $iterms] != 1} {
        continue
    }
    set inst [[lindex $iterms 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    lassign [[lindex $iterms 0] getAvgXY] found x y
    if {abs($x - [$pin xMin]) + abs($y - [$pin yMin]) > $reach} {
        lappend moves [list $inst [$pin yMin]]
    }
}
utl::info FLW 60 "[llength $moves] input buffers lie more than 40 um from their pins"

# Placement puts the port registers and their buffers at the pins, so a clean build normally has
# nothing to move here, and the stage then passes the routed database on unchanged.
if {![llength $moves]} {
    if {[llength $swapped]} {
        utl::info FLW 69 "no input buffer to move: the routed database passes on with its swapped registers"
    } else {
        utl::info FLW 69 "no input buffer to move: the routed database passes on unchanged"
    }
    write_db $results/6_eco.odb
    exit
}

remove_fillers
global_route

set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
set stage_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set moving {}
foreach move $moves {
    lassign $move inst pin_y
    set x [expr {[$core xMax] - 4 * [$buffer_master getWidth]}]
    $inst swapMaster $buffer_master
    $inst setLocation $x $pin_y
    $inst setPlacementStatus PLACED
    set output [[$inst findITerm Y] getNet]
    set stage [odb::dbInst_create $block $stage_master [$inst getName]_stage]
    set link [odb::dbNet_create $block [$inst getName]_link]
    [$inst findITerm Y] disconnect
    [$inst findITerm Y] connect $link
    [$stage findITerm A] connect $link
    [$stage findITerm Y] connect $output
    $stage setLocation [expr {$x - 2 * [$buffer_master getWidth]}] $pin_y
    $stage setPlacementStatus PLACED
    lappend moving [$inst getName] [$stage getName]
}

# Only new, resized and moved cells move in legalization. Their nets are routed again, and so are
# the SRAMs' nets: with their old wires in place, the detailed router found no access point on some
# SRAM pins (DRT-1231) and stopped.
set locked {}
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne $master || $name in $moving} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    if {[[$inst getMaster] isBlock]} {
        lappend changed $inst
    }
}
utl::info FLW 62 "[llength $changed] cells are new, resized, moved or SRAMs"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set touched {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend touched $net
        }
    }
}
foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
write_db $repaired

# detailed route, up to four attempts
eco_route_attempts [info script] 8 $access_nets 4
