# Top clock tree, balanced against the partitions' own insertion delay, with repair at SS and FF
set results $::env(RESULTS)
set_thread_count 8
set corners {SS FF}
source flow/scripts/corners.tcl
source flow/scripts/constraints.tcl
source flow/scripts/stages.tcl
source flow/scripts/clock_tree.tcl
read_liberty -corner SS $::env(PARTITION_LIB)
read_liberty -corner FF $::env(PARTITION_FAST_LIB)
read_db $results/4_scan.odb
read_stage_constraints $::env(SDC_FILES)

# wire estimates, with the clock on M5
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

# The LLR buffers leave the tree for now and join its leaves after, as in the partition. The
# partitions leave it too. With their clock pins on it, the builder puts them on its macro tree with
# the 243 clock gates and delays the register tree by their Liberty insertion delay (the mean of
# the max_clock_tree_path rise and fall, 355 ps at SS), which spread the registers over 130 ps.
set sram_clocks [detach_clock_pins {fakeram_256x128}]
set partition_clocks [detach_clock_pins {pic_partition}]
set lockup_clocks [detach_clock_pins {DLLx1_ASAP7_75t_L} CLK]

# clock tree
set_dont_use $dont_use_cells
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
    -sink_clustering_enable -repair_clock_nets

split_spread_leaves 30
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The builder's tree spread the registers over 130 ps at SS, and put the port registers at the
# die's edges about 70 ps after the registers' mean, which is the reference of the port budgets
# (run r10). Repeaters break its long wires, and delay stages bring every leaf to the latest one.
# A node's own registers get their leaf buffer first, so that a long wire to it is repeated too:
# run r20's leaf buffer stood 84 um from its one register and left 94.9 ps of slew there at TT.
split_mixed_nodes [tree_nodes [[[ord::get_db_block] findBTerm clk] getNet]] BUFx4_ASAP7_75t_L
repeat_long_wires [[[ord::get_db_block] findBTerm clk] getNet] 60 BUFx8_ASAP7_75t_L
balance_tree [[[ord::get_db_block] findBTerm clk] getNet] SS 26 BUFx4_ASAP7_75t_L

# The LLR buffers are clocked at least 100 ps ahead of the registers at SS, about 50 ps at FF.
# Clocked with the registers, each buffer input took about six hold buffers (run r10): the
# buffer's own hold time is 50 ps, its clock came up to 60 ps after the registers that launch its
# inputs, and the derate adds about 30 ps. Twice as far ahead, their read paths took the hold
# buffers instead, since the data leaves the buffer's output pins straight for the registers.
clock_at_leaves $sram_clocks 100
estimate_parasitics -placement

# Scan chains in clock order. The scan stage stitched each chain in bands by place, so that it
# crossed between leaves of the tree at most links, and each such link took hold buffers for the
# derate on the clock paths that its two flops don't share (4,369 scan links in run r10). Each
# chain keeps its flops, its head and its last flop, and takes the rest leaf by leaf, the leaves
# in order of distance from the flop before and the flops within a leaf likewise.
set block [ord::get_db_block]
set chains {}
set report [open $results/reports/4_scan_chains.txt r]
while {[gets $report line] >= 0} {
    if {[regexp {^chain (\d+) } $line -> chain]} {
        dict set chains $chain {}
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            utl::error FLW 73 "scan chain report names $name, which the database does not hold"
        }
        dict lappend chains $chain $inst
    }
}
close $report
proc nearest {members x y} {
    set best ""
    foreach member $members {
        lassign $member item member_x member_y
        set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $member]
        }
    }
    return [lindex $best 1]
}
proc leaf_links {orders} {
    set links 0
    dict for {chain order} $orders {
        for {set k 1} {$k < [llength $order]} {incr k} {
            if {[[[lindex $order $k] findITerm CLK] getNet] ne [[[lindex $order [expr {$k - 1}]] findITerm CLK] getNet]} {
                incr links
            }
        }
    }
    return $links
}
set before [leaf_links $chains]
set orders {}
dict for {chain flops} $chains {
    set head [lindex $flops 0]
    set last [lindex $flops end]
    set leaves {}
    foreach inst [lrange $flops 1 end-1] {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list $inst {*}[$inst getLocation]]
    }
    set groups {}
    dict for {leaf members} $leaves {
        set x 0
        set y 0
        foreach member $members {
            set x [expr {$x + [lindex $member 1] / [llength $members]}]
            set y [expr {$y + [lindex $member 2] / [llength $members]}]
        }
        lappend groups [list $members $x $y]
    }
    lassign [$head getLocation] x y
    set order [list $head]
    while {[llength $groups]} {
        set group [nearest $groups $x $y]
        set groups [lsearch -all -inline -not -exact $groups $group]
        set members [lindex $group 0]
        while {[llength $members]} {
            set member [nearest $members $x $y]
            set members [lsearch -all -inline -not -exact $members $member]
            lassign $member inst x y
            lappend order $inst
        }
    }
    lappend order $last
    for {set k 1} {$k < [llength $order]} {incr k} {
        set scan_input [[lindex $order $k] findITerm SI]
        $scan_input disconnect
        $scan_input connect [[[lindex $order [expr {$k - 1}]] findITerm QN] getNet]
    }
    dict set orders $chain $order
}
utl::info FLW 72 "scan links between clock leaves: $before before, [leaf_links $orders] after"

# The chain report of the tree stage: the scan stage's, with the new order and without the
# wire length.
set report [open $results/reports/4_scan_chains.txt r]
set out [open $results/reports/5_cts_scan_chains.txt w]
while {[gets $report line] >= 0} {
    if {[regexp {^chain (\d+) } $line -> chain]} {
        puts $out [regsub { wire \d+} $line {}]
        foreach inst [dict get $orders $chain] {
            puts $out "  [$inst getName]"
        }
    } elseif {![regexp {^  (\S+)$} $line]} {
        puts $out $line
    }
}
close $report
close $out

# Partition clock feed. A partition's registers see its pin's clock a mean of 290 ps later at SS
# (the midpoint of its view's min and max clock tree paths), so its pins must be clocked that much
# ahead of the top's registers. A BUFx12 just outside each partition's clk pin drives the pin and
# the lockup latches in front of the partition's scan inputs. One BUFx12 amid the four feeds them,
# from the clock root through BUFx4 stages, each added while the pins are over 15 ps early, about
# half a stage.
proc clock_tree_path {file side} {
    set text [read [set channel [open $file r]]]
    close $channel
    set clock [string range $text [string first {pin("clk")} $text] end]
    regexp "timing_type : ${side}_clock_tree_path;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[0-9.\]+)\"" $clock -> value
    return $value
}
set partition_latency [expr {([clock_tree_path $::env(PARTITION_LIB) min] + [clock_tree_path $::env(PARTITION_LIB) max]) / 2}]
set register_latency [mean_clock_arrival clk SS]
set target [expr {$register_latency - $partition_latency}]

proc clock_buffer {name master input x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block [string map {clkbuf clk} $name]]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

set block [ord::get_db_block]
set gap [expr {2 * [$block getDbUnitsPerMicron]}]
set root [lindex $partition_clocks 0 1]
set x 0
set y 0
foreach entry $partition_clocks {
    lassign [[lindex $entry 0] getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x / 4}]
    set y [expr {$y + $pin_y / 4}]
}
set feed [clock_buffer partition_clkbuf BUFx12_ASAP7_75t_L $root $x $y]
set feed_net [[$feed findITerm Y] getNet]
set local_nets {}
foreach entry $partition_clocks {
    set pin [lindex $entry 0]
    set partition [$pin getInst]
    lassign [$pin getAvgXY] found pin_x pin_y
    set box [$partition getBBox]
    set edges [list [list [expr {$pin_x - [$box xMin]}] [expr {[$box xMin] - $gap}] $pin_y] \
        [list [expr {[$box xMax] - $pin_x}] [expr {[$box xMax] + $gap}] $pin_y] \
        [list [expr {$pin_y - [$box yMin]}] $pin_x [expr {[$box yMin] - $gap}]] \
        [list [expr {[$box yMax] - $pin_y}] $pin_x [expr {[$box yMax] + $gap}]]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] distance local_x local_y
    set local [clock_buffer partition_clkbuf_[$partition getName] BUFx12_ASAP7_75t_L $feed_net $local_x $local_y]
    set local_net [[$local findITerm Y] getNet]
    $pin connect $local_net
    dict set local_nets [$partition getName] $local_net
}
estimate_parasitics -placement
set probe [get_pins [[[lindex $partition_clocks 0 0] getInst] getName]/clk]
set arrival [get_property $probe arrival_max_rise]
set stages 0
while {$arrival < $target - 15 && $stages < 20} {
    set stage [clock_buffer partition_clkbuf_delay_$stages BUFx4_ASAP7_75t_L $root $x $y]
    [$feed findITerm A] disconnect
    [$feed findITerm A] connect [[$stage findITerm Y] getNet]
    set root [[$stage findITerm Y] getNet]
    incr stages
    estimate_parasitics -placement
    set arrival [get_property $probe arrival_max_rise]
}

# The scan lockup latches are clocked with the partition that they feed. On the register tree,
# 340 ps later, a latch that opens on the falling edge missed the partition's setup.
foreach entry $lockup_clocks {
    set latch [[lindex $entry 0] getInst]
    set partition ""
    foreach iterm [[[$latch findITerm Q] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "pic_partition"} {
            set partition [[$iterm getInst] getName]
        }
    }
    [lindex $entry 0] connect [dict get $local_nets $partition]
}
estimate_parasitics -placement
set arrival [get_property $probe arrival_max_rise]
utl::info FLW 34 [format "partition pins clocked at %.1f ps through %d delay stages, target %.1f ps (registers at %.1f, partition %.1f)" \
    $arrival $stages $target $register_latency $partition_latency]

# Port budgets now count from the registers' mean arrival, so the SDC is read again with the tree.
set ::clock_tree_built 1
read_stage_constraints $::env(SDC_FILES)
estimate_parasitics -placement
report_corner_slack
foreach corner $corners {
    report_clock_latency -scenes $corner
}

# electrical repair, long scan links included, then legal placement
repair_design -slew_margin 20 -cap_margin 10
detailed_placement
estimate_parasitics -placement

# Setup, then hold with the partition's margin of 15 ps for the routes. The tree spreads the
# registers over 90 ps at SS, and each LLR buffer input needs 50 ps of hold, so hold repair takes
# more buffers than its default limit of a fifth of the instances.
# The west inputs took about six BUFx2 each between pin and port register, over a thousand in the
# channel mouth, whose horizontal tracks then overflowed and sent global routes round it. The
# delay cells do the same with one or two.
repair_timing -setup -skip_last_gasp -setup_margin 10
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 15 -max_buffer_percent 60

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
