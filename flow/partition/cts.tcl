# pic_partition clock tree, with setup and hold repair at SS and FF
set results $::env(RESULTS)
set_thread_count 8
set corners {SS FF}
source flow/scripts/corners.tcl
source flow/scripts/constraints.tcl
source flow/scripts/stages.tcl
read_db $results/4_scan.odb
read_stage_constraints $::env(SDC_FILES)

# wire estimates, with the clock on M5
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# The tree builder would give the SRAMs a macro tree of their own, clocked well apart from the
# registers that they talk to. Their clock pins leave the tree for now and join its leaves after.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        lappend sram_clocks [list $pin [$pin getNet]]
        $pin disconnect
    }
}

# clock tree
set_dont_use $dont_use_cells
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
    -sink_clustering_enable -repair_clock_nets

# Nets of the tree below a root net that drive registers, found through the tree's buffers. The
# builder's dummy loads are buffers with no output net.
proc tree_leaves {root} {
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
                set leaf 1
            }
        }
        if {$leaf} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Each SRAM clock pin gets a buffer of its own, fed from the net that feeds the leaf buffer nearest
# to it, so that it is clocked with the leaf registers. On a shared leaf net the pin's 25 fF would
# make it late and slow that leaf's registers too. The buffer stands beside that leaf buffer, among
# the registers: at the SRAM's pin it would sit at the end of a channel between SRAMs, where the
# rails are fed from far away and its current showed as the partition's worst static drop.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach entry $sram_clocks {
    lassign $entry pin root
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    foreach net [tree_leaves $root] {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [$iterm getAvgXY] found x y
                set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance [$iterm getInst]]
                }
            }
        }
    }
    lassign $best distance leaf
    set name [string map {. _} [[$pin getInst] getName]]
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_$name]
    set net [odb::dbNet_create $block clk_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation {*}[$leaf getLocation]
    $buffer setPlacementStatus PLACED
    utl::info FLW 30 [format "%s clocked beside %s, %.1f um away" [[$pin getInst] getName] [$leaf getName] \
        [expr {$distance / double([$block getDbUnitsPerMicron])}]]
}

# A tree buffer that drives registers spread over more than 30 um (half perimeter) left clock pins
# over the 60 ps typical slew limit once routed. Each such buffer gets a twin on the same input,
# which takes the sinks beyond the median of the longer side, and both move to their sinks' middle.
set dbu [$block getDbUnitsPerMicron]
set spread {}
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [[$net getTermBBox] dx] + [[$net getTermBBox] dy] <= 30 * $dbu} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            lappend spread $inst
            break
        }
    }
}
foreach inst $spread {
    set net [[$inst findITerm Y] getNet]
    set axis [expr {[[$net getTermBBox] dx] > [[$net getTermBBox] dy] ? 1 : 2}]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
        }
    }
    if {[llength $sinks] < 4} {
        continue
    }
    set sinks [lsort -real -index $axis $sinks]
    set half [expr {[llength $sinks] / 2}]
    set twin [odb::dbInst_create $block [$inst getMaster] [$inst getName]_twin]
    set twin_net [odb::dbNet_create $block [$net getName]_twin]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$inst findITerm A] getNet]
    [$twin findITerm Y] connect $twin_net
    foreach group [list [list $inst [lrange $sinks 0 [expr {$half - 1}]]] [list $twin [lrange $sinks $half end]]] {
        lassign $group driver members
        set x 0
        set y 0
        foreach member $members {
            lassign $member iterm sink_x sink_y
            set x [expr {$x + $sink_x}]
            set y [expr {$y + $sink_y}]
            if {$driver eq $twin} {
                $iterm disconnect
                $iterm connect $twin_net
            }
        }
        $driver setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
        $driver setPlacementStatus PLACED
    }
}
utl::info FLW 31 "[llength $spread] tree buffers drive registers spread over 30 um"

# Port budgets now count from the registers' mean arrival, so the SDC is read again with the tree.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_stage_constraints $::env(SDC_FILES)
estimate_parasitics -placement
report_corner_slack

# Electrical repair, long scan links included, then legal placement. A fifth of the slew limit is
# kept back, since the scan enable reached the clock gates 2% over it once extracted.
repair_design -slew_margin 20 -cap_margin 10
detailed_placement
estimate_parasitics -placement

# Setup, then hold with a margin of 15 ps for the routes and for flat timing in the top. Most
# register pairs here are direct links (scan, delay lines) at 15 to 20 ps of hold slack, so each
# further ps of margin costs about a thousand buffers: at 25 ps, repair stopped at its buffer limit.
# The fakeram inputs need about 50 ps of hold, which takes a few buffers on each.
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 15

detailed_placement
# No optimize_mirroring here: it takes its candidate cells in the order of a hash of their
# addresses in memory, so two runs of one database mirrored 20,956 and 20,957 cells of the
# partition (run r19) and the layouts parted from there. The later legalizations reset most
# of its flips in any case.
check_placement -verbose
estimate_parasitics -placement

# reports at both corners
set reports $results/reports
report_design_area
report_corner_slack
foreach corner $corners {
    report_clock_latency -scenes $corner
    report_clock_skew -setup -scenes $corner
}
report_checks -path_delay max -scenes SS -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint \
    -fields {slew cap fanout input_pins} -digits 1 > $reports/5_cts_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint \
    -fields {slew cap fanout input_pins} -digits 1 > $reports/5_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_cts_electrical.rpt

write_db $results/5_cts.odb
