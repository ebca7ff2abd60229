# Clock tree procedures shared by the levels: SRAM clocks on the register tree, split leaves

# Takes the clock pins of the named masters off their nets, so that the tree builder does not give
# them a tree of their own. Returns {pin net} for each.
proc detach_clock_pins {masters {pin_name clk}} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $masters} {
            set pin [$inst findITerm $pin_name]
            lappend detached [list $pin [$pin getNet]]
            $pin disconnect
        }
    }
    return $detached
}

# Nets of the tree below a root net that drive registers, found through the tree's buffers. The
# builder's dummy loads are buffers with no output net.
proc tree_leaves {root} {
    set leaves {}
    set nets [list $root]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            } elseif {[string match SDFH* $master]} {
                set leaf 1
            }
        }
        if {$leaf} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Each detached clock pin gets a BUFx12 of its own, fed from the net that feeds the leaf buffer
# nearest to it, so that it is clocked with the leaf registers. On a shared leaf net the pin's load
# would make it late and slow that leaf's registers too. The buffer stands beside that leaf buffer.
# With an advance (ps), the buffer then climbs the tree, one buffer at a time, until the pin is
# clocked at least that much ahead of the leaf's registers. It stands beside the buffer whose
# input it shares, so that the long wire to the pin is its own and the tree's nets above the leaves
# take no more than its input pin.
proc clock_at_leaves {detached {advance 0}} {
    set block [ord::get_db_block]
    set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    foreach entry $detached {
        lassign $entry pin root
        lassign [$pin getAvgXY] found pin_x pin_y
        set best ""
        foreach net [tree_leaves $root] {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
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
        utl::info FLW 60 [format "%s clocked beside %s, %.1f um away" [[$pin getInst] getName] [$leaf getName] \
            [expr {$distance / double([$block getDbUnitsPerMicron])}]]
        if {$advance <= 0} {
            continue
        }

        # ahead of the leaf
        estimate_parasitics -placement
        set sta_pin [sta::find_pin [[$pin getInst] getName]/[[$pin getMTerm] getName]]
        foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                set register [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                break
            }
        }
        set goal [expr {[get_property $register arrival_max_rise] - $advance}]
        set input [$buffer findITerm A]
        set levels 0
        while {[get_property $sta_pin arrival_max_rise] > $goal} {
            set driver [[$input getNet] getFirstOutput]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                break
            }
            set upper [[[$driver getInst] findITerm A] getNet]
            $input disconnect
            $input connect $upper
            $buffer setLocation {*}[[$driver getInst] getLocation]
            incr levels
            estimate_parasitics -placement
        }
        utl::info FLW 71 [format "%s clocked %d levels up, %.1f ps ahead of %s's registers" [[$pin getInst] getName] \
            $levels [expr {[get_property $register arrival_max_rise] - [get_property $sta_pin arrival_max_rise]}] \
            [$leaf getName]]
    }
}

# A tree buffer that drives registers spread over more than the given half perimeter (um) leaves
# clock pins over the typical slew limit once routed. Each such buffer gets a twin on the same
# input, which takes the sinks beyond the median of the longer side, and both move to their
# sinks' middle.
proc split_spread_leaves {limit} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set spread {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf* [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [[$net getTermBBox] dx] + [[$net getTermBBox] dy] <= $limit * $dbu} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                lappend spread $inst
                break
            }
        }
    }
    set split 0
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
        incr split
    }
    utl::info FLW 61 "$split tree buffers drive registers spread over $limit um, and were split"
}

# Clock tree nodes: each buffer and clock gate below the clock's root net, with its input pin, its
# parent node ("" below the root) and its register clock pins. The builder's dummy loads, buffers
# with no output net, are left out.
proc tree_nodes {root} {
    set nodes {}
    set nets [list [list $root ""]]
    while {[llength $nets]} {
        set nets [lassign $nets entry]
        lassign $entry net parent
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                set output [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master]} {
                set output [[$inst findITerm GCLK] getNet]
            } else {
                if {$parent ne "" && [[$iterm getMTerm] getName] eq "CLK"} {
                    set registers [dict get $nodes $parent registers]
                    dict set nodes $parent registers [lappend registers $iterm]
                }
                continue
            }
            if {$output eq "NULL" || [dict exists $nodes $inst]} {
                continue
            }
            dict set nodes $inst [dict create input $iterm parent $parent registers {}]
            lappend nets [list $output $inst]
        }
    }
    return $nodes
}

# Mean clock arrival (ps, at the given corner) of the register clock pins below each node that
# drives registers directly.
proc leaf_arrivals {nodes corner} {
    lassign [::clock_arrival::measure clk] name latencies means
    set arrival {}
    dict for {pin corners} $latencies {
        dict set arrival [sta::sta_to_db_pin $pin] [expr {[dict get $corners $corner] * 1e12}]
    }
    set leaves {}
    dict for {inst node} $nodes {
        set times {}
        foreach iterm [dict get $node registers] {
            if {[dict exists $arrival $iterm]} {
                lappend times [dict get $arrival $iterm]
            }
        }
        if {[llength $times]} {
            dict set leaves $inst [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        }
    }
    return $leaves
}

# Puts a chain of buffers in front of a node's input pin, one at each of the given places.
proc chain_in_front {inst master places} {
    set block [ord::get_db_block]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst findITerm A]}]
    set net [$input getNet]
    $input disconnect
    foreach place $places {
        set name clkpad_[incr ::clock_pads]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation {*}$place
        $buffer setPlacementStatus PLACED
        set net $output
    }
    $input connect $net
}

# Delay stages in front of a node, beside it.
proc pad_node {inst stages master} {
    chain_in_front $inst $master [lrepeat $stages [$inst getLocation]]
}

# A tree wire longer than the limit (um, from the driving node to the driven one) gets repeaters
# spaced evenly along it, x first. The builder runs such wires from the column through the channels
# to the leaves at the die's edges, and routed they came out about 60 ps slower at FF than the
# placement estimate that the balance works from (run r11).
proc repeat_long_wires {root limit master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set nodes [tree_nodes $root]
    set added 0
    dict for {inst node} $nodes {
        set parent [dict get $node parent]
        if {$parent eq ""} {
            continue
        }
        lassign [$parent getLocation] x0 y0
        lassign [$inst getLocation] x1 y1
        set dx [expr {$x1 - $x0}]
        set dy [expr {$y1 - $y0}]
        set length [expr {(abs($dx) + abs($dy)) / double($dbu)}]
        set count [expr {int(ceil($length / $limit)) - 1}]
        if {$count < 1} {
            continue
        }
        set places {}
        for {set k 1} {$k <= $count} {incr k} {
            set along [expr {double($k) / ($count + 1) * (abs($dx) + abs($dy))}]
            if {$along <= abs($dx)} {
                lappend places [list [expr {round($x0 + ($dx < 0 ? -$along : $along))}] $y0]
            } else {
                set rest [expr {$along - abs($dx)}]
                lappend places [list $x1 [expr {round($y0 + ($dy < 0 ? -$rest : $rest))}]]
            }
        }
        chain_in_front $inst $master $places
        incr added $count
    }
    estimate_parasitics -placement
    utl::info FLW 74 "$added repeaters on tree wires longer than $limit um"
}

# A node that drives registers beside other tree nodes gives its registers a leaf buffer of their
# own, so that they can be delayed apart from the nodes below. The leaf buffer stands at its
# registers' middle: at the node's place, one that drove a register 84 um away left 94.9 ps of
# slew at that clock pin at TT on the routed top (run r20), where sign-off allows 60.
proc split_mixed_nodes {nodes master} {
    set block [ord::get_db_block]
    set split 0
    dict for {inst node} $nodes {
        set registers [dict get $node registers]
        if {![llength $registers]} {
            continue
        }
        set children 0
        dict for {other entry} $nodes {
            if {[dict get $entry parent] eq $inst} {
                incr children
                break
            }
        }
        if {!$children} {
            continue
        }
        set name clkleaf_[incr ::clock_pads]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        [$buffer findITerm A] connect [[lindex $registers 0] getNet]
        [$buffer findITerm Y] connect $output
        foreach iterm $registers {
            $iterm disconnect
            $iterm connect $output
        }
        set x 0
        set y 0
        foreach iterm $registers {
            lassign [$iterm getAvgXY] found sink_x sink_y
            if {!$found} {
                lassign [[$iterm getInst] getLocation] sink_x sink_y
            }
            set x [expr {$x + $sink_x}]
            set y [expr {$y + $sink_y}]
        }
        $buffer setLocation [expr {round($x / [llength $registers])}] [expr {round($y / [llength $registers])}]
        $buffer setPlacementStatus PLACED
        incr split
    }
    utl::info FLW 63 "$split tree nodes drive registers beside other nodes, and gave them a leaf buffer"
}

# Balances the register leaves of the tree below the root net at one corner, against the latest
# leaf. Every earlier leaf gets delay stages, placed as high in the tree as all the leaves below
# allow, so that few are needed. Stages are rounded down, so that no leaf passes the target, and
# added in rounds, each on the arrivals left by the round before. Returns the target.
proc balance_tree {root corner stage_delay master} {
    split_mixed_nodes [tree_nodes $root] $master
    estimate_parasitics -placement
    set leaves [leaf_arrivals [tree_nodes $root] $corner]
    set sorted [lsort -real [dict values $leaves]]
    set target [lindex $sorted end]
    utl::info FLW 62 [format "%d leaves from %.1f to %.1f ps at %s" [dict size $leaves] [lindex $sorted 0] \
        $target $corner]

    foreach round {1 2 3} {
        set nodes [tree_nodes $root]
        set leaves [leaf_arrivals $nodes $corner]
        set need {}
        dict for {inst arrival} $leaves {
            set value [expr {$target - $arrival}]
            while {$inst ne ""} {
                if {![dict exists $need $inst] || [dict get $need $inst] > $value} {
                    dict set need $inst $value
                }
                set inst [dict get $nodes $inst parent]
            }
        }
        set added 0
        dict for {inst value} $need {
            set stages [expr {int(floor($value / $stage_delay))}]
            set parent [dict get $nodes $inst parent]
            if {$parent ne ""} {
                set stages [expr {$stages - int(floor([dict get $need $parent] / $stage_delay))}]
            }
            if {$stages > 0} {
                pad_node $inst $stages $master
                incr added $stages
            }
        }
        estimate_parasitics -placement
        utl::info FLW 64 "round $round: $added delay stages of $master"
    }
    set leaves [leaf_arrivals [tree_nodes $root] $corner]
    set sorted [lsort -real [dict values $leaves]]
    utl::info FLW 65 [format "%d leaves now from %.1f to %.1f ps at %s" [dict size $leaves] [lindex $sorted 0] \
        [lindex $sorted end] $corner]
    return $target
}
