# pic_partition partial-cancellation ECO on the signed-off routed database
set results $::env(RESULTS)
set corners {SS FF}
source flow/scripts/corners.tcl
source flow/scripts/constraints.tcl
source flow/scripts/stages.tcl
source flow/scripts/eco_route.tcl
set reports $results/reports
set repaired $results/6_eco_repair.odb
set access_nets $results/6_eco_access_nets.txt

# Detailed route runs in sessions of its own from the repaired database (step route), as
# flow/scripts/eco_route.tcl explains.
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "route"} {
    read_db $repaired
    source $platform/setRC.tcl
    set_routing_layers -signal M2-M6 -clock M4-M6
    eco_route_step $reports/6_eco_drc.rpt $access_nets $results/6_eco.odb
    exit
}

read_db $::env(START_ODB)
set ::clock_tree_built 1
read_stage_constraints $::env(SDC_FILES)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Registers of the patch. Only their fan-in cones come from the ECO netlist. Every other register
# keeps its frozen logic, so a register that the ECO netlist adds must be named here.
set changed_registers {u_residual.scaled[ u_residual.factor[ u_config.run_factor[}

# ECO netlist: instances with their masters and pin connections, and the driver of each net.
# Verilog escapes a name with a backslash and a space, OpenDB with backslashes before brackets.
proc database_name {name} {
    string map {\[ \\\[ \] \\\]} [string trimleft [string trim $name] \\]
}

proc is_changed {name} {
    foreach prefix $::changed_registers {
        if {[string first $prefix [string trimleft $name \\]] == 0} {
            return 1
        }
    }
    return 0
}

set file [open $::env(ECO_NETLIST)]
set text [read $file]
close $file
set eco_master [dict create]
set eco_pins [dict create]
set eco_driver [dict create]
foreach {statement master name body} [regexp -all -inline {\n\s*(\w+)\s+(\\\S+|\w+)\s*\(([^;]*)\);} $text] {
    if {$master in {module input output wire}} {
        continue
    }
    set lib_master [$db findMaster $master]
    if {$lib_master eq "NULL"} {
        utl::error FLW 70 "ECO netlist cell $name has the unknown master $master"
    }
    set name [string trim $name]
    set pins {}
    foreach {connection pin net} [regexp -all -inline {\.(\w+)\(\s*([^()\s]*)\s*\)} $body] {
        if {$net eq ""} {
            continue
        }
        lappend pins $pin $net
        if {[[$lib_master findMTerm $pin] getIoType] eq "OUTPUT"} {
            dict set eco_driver $net [list $name $pin]
        }
    }
    dict set eco_master $name $master
    dict set eco_pins $name $pins
}
unset text
utl::info FLW 71 "ECO netlist: [dict size $eco_master] cells"

# Synthesis buffers are not copied: in the first full run of this stage the factor selects came
# with chains of five BUFx2 in series (270 ps at SS) that repair could not take out, since buffer
# removal is left off below. Each buffer's output net is read as its input net, and repair builds
# its own trees on the new nets.
set alias [dict create]
foreach name [dict keys $eco_master] {
    if {[regexp {^BUFx} [dict get $eco_master $name]]} {
        set pins [dict get $eco_pins $name]
        if {[dict exists $pins A] && [dict exists $pins Y]} {
            dict set alias [dict get $pins Y] [dict get $pins A]
        }
    }
}
proc resolve {net} {
    while {[dict exists $::alias $net]} {
        set net [dict get $::alias $net]
    }
    return $net
}
utl::info FLW 86 "[dict size $alias] synthesis buffers read as wires"

proc is_register {name} {
    [[ord::get_db] findMaster [dict get $::eco_master $name]] isSequential
}

# changed and new registers
set targets {}
set new_registers {}
foreach name [dict keys $eco_master] {
    if {![is_register $name] || [string match fakeram* [dict get $eco_master $name]]} {
        continue
    }
    set inst [$block findInst [database_name $name]]
    if {[is_changed $name]} {
        lappend targets $name
        if {$inst eq "NULL"} {
            lappend new_registers $name
        }
    } elseif {$inst eq "NULL"} {
        utl::error FLW 72 "register $name is only in the ECO netlist and not named as changed"
    }
}
utl::info FLW 73 "[llength $targets] changed registers, [llength $new_registers] of them new"

# Fan-in cones of their data pins, back to registers, which are matched by name. A cone that
# reaches a port would change a port path, which the partition's budgets forbid.
set cone {}
set leaves [dict create]
set pending {}
foreach name $targets {
    foreach {pin net} [dict get $eco_pins $name] {
        if {$pin ne "CLK"} {
            lappend pending [resolve $net]
        }
    }
}
set visited [dict create]
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $visited $net]} {
        continue
    }
    dict set visited $net 1
    if {![dict exists $eco_driver $net]} {
        utl::error FLW 74 "the cone of the changed registers reaches the port or constant $net"
    }
    lassign [dict get $eco_driver $net] driver pin
    if {[is_register $driver]} {
        dict set leaves $net [list $driver $pin]
        continue
    }
    lappend cone $driver
    set master [$db findMaster [dict get $eco_master $driver]]
    foreach {input input_net} [dict get $eco_pins $driver] {
        if {[[$master findMTerm $input] getIoType] eq "INPUT"} {
            lappend pending [resolve $input_net]
        }
    }
}
utl::info FLW 75 "[llength $cone] gates in the cones, [dict size $leaves] register outputs feed them"

# Detailed placement needs empty sites, and the global router a first pass over the whole design
# to start its incremental mode from.
remove_fillers
global_route
global_route -start_incremental

set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The new registers go on scan like the frozen partition's own (flow/partition/global_place.tcl):
# each DFFHQN of the ECO netlist becomes the SDFH of its drive and Vt, which also has only QN.
proc scan_master {master} {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
        utl::error FLW 130 "the new register master $master has no scan flop of its drive"
    }
    return SDFHx${drive}_ASAP7_75t_$vt
}

# new registers and cone gates
set created {}
set eco_instance [dict create]
foreach name $new_registers {
    set inst [odb::dbInst_create $block [$db findMaster [scan_master [dict get $eco_master $name]]] [database_name $name]]
    lappend created $inst
    dict set eco_instance $name $inst
}
foreach name $cone {
    set inst_name eco_[regsub -all {[^A-Za-z0-9]+} [string trim $name \\] _]
    set inst_name [string trimright $inst_name _]
    if {[$block findInst $inst_name] ne "NULL"} {
        utl::error FLW 76 "instance $inst_name already exists"
    }
    set inst [odb::dbInst_create $block [$db findMaster [dict get $eco_master $name]] $inst_name]
    lappend created $inst
    dict set eco_instance $name $inst
}

# Nets: a register output is the database register's own net, a gate output a new net.
proc database_net {eco_net} {
    global block leaves eco_instance
    set eco_net [resolve $eco_net]
    if {[dict exists $leaves $eco_net]} {
        lassign [dict get $leaves $eco_net] register pin
        if {[dict exists $eco_instance $register]} {
            set inst [dict get $eco_instance $register]
        } else {
            set inst [$block findInst [database_name $register]]
        }
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] eq "NULL"} {
            set net_name eco_[string trimright [regsub -all {[^A-Za-z0-9]+} [$inst getName] _] _]_[string tolower $pin]
            $iterm connect [odb::dbNet_create $block $net_name]
        }
        return [$iterm getNet]
    }
    set net_name eco_[string trimright [regsub -all {[^A-Za-z0-9]+} [string trim $eco_net \\] _] _]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
    }
    return $net
}

set old_nets {}
foreach name [concat $cone $targets] {
    if {[dict exists $eco_instance $name]} {
        set inst [dict get $eco_instance $name]
    } else {
        set inst [$block findInst [database_name $name]]
    }
    foreach {pin net} [dict get $eco_pins $name] {
        if {$pin eq "CLK"} {
            continue
        }
        set iterm [$inst findITerm $pin]
        set new_net [database_net $net]
        if {[$iterm getNet] eq $new_net} {
            continue
        }
        if {[$iterm getNet] ne "NULL"} {
            lappend old_nets [[$iterm getNet] getName]
            $iterm disconnect
        }
        $iterm connect $new_net
    }
}
set old_nets [lsort -unique $old_nets]

# Dead gates: whatever drove only the old data pins goes, back to the first cell with another load.
set removed {}
set sweep $old_nets
while {[llength $sweep]} {
    set sweep [lassign $sweep net_name]
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        continue
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads} {
        continue
    }
    foreach inst $drivers {
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
            continue
        }
        set live 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                set live 1
            }
        }
        if {$live} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend sweep [[$iterm getNet] getName]
            }
        }
        lappend removed "[$inst getName] [[$inst getMaster] getName]"
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
}
foreach cell $removed {
    utl::info FLW 77 "removed $cell"
}
utl::info FLW 78 "[llength $created] cells added, [llength $removed] removed"

# Start places: each new cell goes to the mean of the cells it connects to, over a few rounds,
# from the centre of the registers that the cones join.
set position [dict create]
set fixed_x {}
set fixed_y {}
set fixed_registers [lmap leaf [dict values $leaves] {lindex $leaf 0}]
foreach register [lsort -unique [concat $fixed_registers $targets]] {
    if {$register in $new_registers} {
        continue
    }
    lassign [[$block findInst [database_name $register]] getLocation] x y
    dict set position $register [list $x $y]
    lappend fixed_x $x
    lappend fixed_y $y
}
set centre [list [expr {[tcl::mathop::+ {*}$fixed_x] / [llength $fixed_x]}] \
    [expr {[tcl::mathop::+ {*}$fixed_y] / [llength $fixed_y]}]]
foreach name [concat $new_registers $cone] {
    dict set position $name $centre
}

set neighbours [dict create]
set load_of [dict create]
foreach name [concat $cone $targets] {
    foreach {pin net} [dict get $eco_pins $name] {
        if {$pin ne "CLK" && [[$db findMaster [dict get $eco_master $name]] findMTerm $pin] ne "NULL"
            && [[[$db findMaster [dict get $eco_master $name]] findMTerm $pin] getIoType] eq "INPUT"} {
            dict lappend load_of [resolve $net] $name
        }
    }
}
foreach name [concat $new_registers $cone] {
    set list {}
    foreach {pin net} [dict get $eco_pins $name] {
        if {$pin eq "CLK"} {
            continue
        }
        set net [resolve $net]
        if {[dict exists $eco_driver $net]} {
            set driver [lindex [dict get $eco_driver $net] 0]
            if {$driver ne $name} {
                lappend list $driver
            }
        }
        if {[dict exists $load_of $net]} {
            foreach load [dict get $load_of $net] {
                if {$load ne $name} {
                    lappend list $load
                }
            }
        }
    }
    dict set neighbours $name $list
}
for {set round 0} {$round < 30} {incr round} {
    set next [dict create]
    foreach name [concat $new_registers $cone] {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach other [dict get $neighbours $name] {
            if {[dict exists $position $other]} {
                lassign [dict get $position $other] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count} {
            dict set next $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
    set position [dict merge $position $next]
}
foreach name [concat $new_registers $cone] {
    lassign [dict get $position $name] x y
    set inst [dict get $eco_instance $name]
    $inst setOrient R0
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

# A new register takes the clock leaf of the nearest changed register on its clock, so that the
# scaling stage sees no skew between its registers, else of the nearest register on that clock.
foreach name $new_registers {
    set eco_clock [dict get [dict get $eco_pins $name] CLK]
    lassign [dict get $position $name] x y
    set best ""
    foreach other [dict keys $eco_master] {
        if {$other eq $name || ![is_register $other] || ![dict exists [dict get $eco_pins $other] CLK]
            || [dict get [dict get $eco_pins $other] CLK] ne $eco_clock} {
            continue
        }
        set inst [$block findInst [database_name $other]]
        if {$inst eq "NULL" || [$inst findITerm D] eq "NULL" || [dict exists $eco_instance $other]} {
            continue
        }
        lassign [$inst getLocation] other_x other_y
        set score [expr {abs($other_x - $x) + abs($other_y - $y) + ([is_changed $other] ? 0 : 1e9)}]
        if {$best eq "" || $score < $best_score} {
            set best $inst
            set best_score $score
        }
    }
    if {$best eq ""} {
        utl::error FLW 79 "no register shares the clock $eco_clock of $name"
    }
    set leaf [[$best findITerm CLK] getNet]
    [[dict get $eco_instance $name] findITerm CLK] connect $leaf
    if {[$best findITerm SE] eq "NULL" || [[$best findITerm SE] getNet] eq "NULL"} {
        utl::error FLW 131 "[$best getName], beside [database_name $name], has no scan enable"
    }
    [[dict get $eco_instance $name] findITerm SE] connect [[$best findITerm SE] getNet]
    utl::info FLW 80 "[database_name $name] takes clock [$leaf getName] and scan enable beside [$best getName]"
}

# Legalization moves only the cells that the frozen layout does not have, and the ones that
# repair has resized.
proc legalize_new_cells {} {
    set locked {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::cells_before $name]
            && [lindex [dict get $::cells_before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

legalize_new_cells
set farthest 0
foreach name [concat $new_registers $cone] {
    lassign [dict get $position $name] x y
    lassign [[dict get $eco_instance $name] getLocation] placed_x placed_y
    set farthest [expr {max($farthest, abs($placed_x - $x) + abs($placed_y - $y))}]
}
utl::info FLW 81 [format "new cells legalized at most %.1f um from their start places" [expr {double($farthest) / $dbu}]]

# The new registers join one chain of the frozen partition. The frozen chain list gives every link
# between two flops; the one cut is where the new registers, taken in placement order (nearest
# first from the link's start), add the least wire, on one of the shortest chains, so that the
# longest chain grows as little as it can. A link between two flops is never at a chain's end, so
# the paths from scan_in and to scan_out stay as they are. The chain keeps its order otherwise, and
# its length grows by the number of new registers.
proc read_chains {path} {
    set chains {}
    set file [open $path]
    foreach line [split [read $file] \n] {
        if {[regexp {^chain (\d+) length (\d+) wire (\d+)$} $line -> index length wire]} {
            lappend chains [list $index $length $wire {}]
        } elseif {[regexp {^  (\S+)$} $line -> name] && [llength $chains]} {
            lset chains end 3 [concat [lindex $chains end 3] [list $name]]
        } elseif {[string trim $line] ne ""} {
            utl::error FLW 132 "cannot read the chain list line '$line' of $path"
        }
    }
    close $file
    foreach chain $chains {
        if {[llength [lindex $chain 3]] != [lindex $chain 1]} {
            utl::error FLW 133 "chain [lindex $chain 0] of $path lists [llength [lindex $chain 3]] flops, not [lindex $chain 1]"
        }
    }
    return $chains
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# the new registers in the order of a walk from a place, each time to the nearest one left
proc walk_order {start insts} {
    set order {}
    set here $start
    set wire 0
    while {[llength $insts]} {
        set best -1
        set index 0
        foreach inst $insts {
            set d [distance $here [centre $inst]]
            if {$best < 0 || $d < $best} {
                set best $d
                set best_index $index
            }
            incr index
        }
        set inst [lindex $insts $best_index]
        set insts [lreplace $insts $best_index $best_index]
        lappend order $inst
        set here [centre $inst]
        incr wire $best
    }
    list $order $wire $here
}

set frozen_chains [read_chains $::env(SCAN_CHAINS)]
set new_flops [lmap name $new_registers {dict get $eco_instance $name}]
set shortest [tcl::mathfunc::min {*}[lmap chain $frozen_chains {lindex $chain 1}]]
set cut {}
foreach chain $frozen_chains {
    lassign $chain index length wire names
    if {$length != $shortest} {
        continue
    }
    set previous [centre [$block findInst [lindex $names 0]]]
    for {set position 1} {$position < $length} {incr position} {
        set here [centre [$block findInst [lindex $names $position]]]
        lassign [walk_order $previous $new_flops] order wire_in last
        set added [expr {$wire_in + [distance $last $here] - [distance $previous $here]}]
        if {$cut eq {} || $added < [lindex $cut 0]} {
            set cut [list $added $index [expr {$position - 1}] $order]
        }
        set previous $here
    }
}
lassign $cut cut_wire cut_chain cut_position stitch_order
set cut_names [lindex [lsearch -index 0 -inline $frozen_chains $cut_chain] 3]
set link_from [$block findInst [lindex $cut_names $cut_position]]
set link_to [$block findInst [lindex $cut_names [expr {$cut_position + 1}]]]

proc output_net {inst} {
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $::block eco_[string trimright [regsub -all {[^A-Za-z0-9]+} [$inst getName] _] _]_qn]
    }
    return [$output getNet]
}

set link_input [$link_to findITerm SI]
set link_net [$link_input getNet]
$link_input disconnect
set net $link_net
foreach inst $stitch_order {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
}
$link_input connect $net
set scan_nets [list [$link_net getName]]
utl::info FLW 134 [format "chain %d cut between %s and %s (positions %d and %d of %d); %d new registers in, %.1f um of wire added" \
    $cut_chain [$link_from getName] [$link_to getName] $cut_position [expr {$cut_position + 1}] $shortest \
    [llength $stitch_order] [expr {double($cut_wire) / $dbu}]]
foreach inst $stitch_order {
    utl::info FLW 135 "  [$inst getName] joins chain $cut_chain"
}

# Every net with a new, resized, rewired or removed pin is routed again.
proc unroute_changed_nets {} {
    set touched {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::cells_before $name] && [lindex [dict get $::cells_before $name] 0] eq [[$inst getMaster] getName]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                lappend touched $net
            }
        }
    }
    foreach net_name $::old_nets {
        set net [$::block findNet $net_name]
        if {$net ne "NULL"} {
            lappend touched $net
        }
    }
    set touched [lsort -unique $touched]
    foreach net $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    return [llength $touched]
}

unroute_changed_nets
global_route -end_incremental

# Timing repair on the new cells and nets alone, from the global routes, and on the frozen scan
# link that now feeds the first new register. Setup is repaired with a
# margin of 60 ps: in the first full run of this stage the worst endpoints read +13.4 ps here and
# -44.2 ps once routed and extracted. Every frozen cell and net
# is held with dont_touch for it, and freed again after. Pin swaps, clones and buffer removal are
# left out, since OpenDB stops the session (ODB-0372) where they would reconnect a held net.
set new_names [dict create]
foreach inst $created {
    dict set new_names [$inst getName] 1
}
set held {}
foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {![$object isDoNotTouch] && ![dict exists $new_names $name] && ![string match eco_* $name]
        && $name ni $scan_nets} {
        $object setDoNotTouch 1
        lappend held $object
    }
}
set_dont_use $dont_use_cells
estimate_parasitics -global_routing
report_corner_slack
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 60 -skip_last_gasp -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin 15
foreach object $held {
    $object setDoNotTouch 0
}

global_route -start_incremental
legalize_new_cells
set routed [unroute_changed_nets]
global_route -end_incremental

set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        incr added
    } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
        incr resized
    } elseif {[lindex [dict get $cells_before $name] 1] ne [$inst getLocation]} {
        incr moved
    }
}
utl::info FLW 82 "$added cells added, $resized frozen cells resized and $moved moved, $routed nets to route"
if {$resized || $moved} {
    utl::error FLW 87 "the ECO changed cells of the frozen layout"
}

estimate_parasitics -global_routing
report_corner_slack
set endpoints {}
foreach name $targets {
    lappend endpoints [get_pins [database_name $name]/D]
}
report_checks -path_delay max -scenes SS -to $endpoints -format end -group_path_count 5
report_checks -path_delay min -scenes FF -to $endpoints -format end -group_path_count 5

# The new links at FF: clock arrivals at both ends (the earliest of the corners, which is FF's)
# and hold, in ps. A lockup latch would be called for
# where the capturing register's clock came more than 100 ps after the launching one's, which
# delay cells then could not make up cheaply; the frozen chains need none.
set link_ends [concat [list $link_from] $stitch_order [list $link_to]]
set worst_hold ""
for {set i 1} {$i < [llength $link_ends]} {incr i} {
    set from [lindex $link_ends [expr {$i - 1}]]
    set to [lindex $link_ends $i]
    set arrivals {}
    foreach inst [list $from $to] {
        set pin [get_pins [$inst getName]/CLK]
        lappend arrivals [get_property $pin arrival_min_rise]
    }
    set skew [expr {[lindex $arrivals 1] - [lindex $arrivals 0]}]
    set slack [get_property [get_pins [$to getName]/SI] slack_min]
    if {$worst_hold eq "" || $slack < $worst_hold} {
        set worst_hold $slack
    }
    utl::info FLW 136 [format "link %s -> %s: clock at FF %.1f and %.1f ps, hold slack %.1f ps" \
        [$from getName] [$to getName] {*}$arrivals $slack]
    if {$skew > 100.0} {
        utl::error FLW 137 [format "the link into %s needs a lockup latch: its clock comes %.1f ps late" [$to getName] $skew]
    }
}
utl::info FLW 138 [format "new scan links: worst hold slack %.1f ps at FF (6 ps aimed at)" $worst_hold]

# chain list of the ECO design: the frozen one with the new registers in their chain
set chain_list $reports/6_eco_scan_chains.txt
file mkdir $reports
set file [open $chain_list w]
foreach chain $frozen_chains {
    lassign $chain index length wire names
    if {$index == $cut_chain} {
        set names [linsert $names [expr {$cut_position + 1}] {*}[lmap inst $stitch_order {$inst getName}]]
        set wire [expr {$wire + round(double($cut_wire) / $dbu)}]
    }
    puts $file [format "chain %d length %d wire %d" $index [llength $names] $wire]
    foreach name $names {
        puts $file "  $name"
    }
}
close $file
utl::info FLW 139 "chain list written to $chain_list"

# The SRAMs' nets are routed afresh as well, as in the frozen ECO stage: with their old wires in
# place, the detailed router found no access point on SRAM pins beside the new cells (DRT-1231).
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# Scan-enable nets that cross the ECO's nets are routed afresh as well. In run r17 the first three
# route attempts each stopped on DRT-1231 at the SE pin of a frozen scan flop 15 to 40 um from the
# nearest new cell, and each of those nets routed clean once its wires were gone. A scan-enable
# net is long and reaches many flops; where the new wires cross it, the router rips it up, and its
# far pins have no access point, since the incremental route computes them only for the nets it
# was given. The nets are constant in func, and shift timing has microseconds of setup margin.
proc pin_box {net} {
    set box {}
    foreach iterm [$net getITerms] {
        set inst_box [[$iterm getInst] getBBox]
        set edges [list [$inst_box xMin] [$inst_box yMin] [$inst_box xMax] [$inst_box yMax]]
        if {$box eq {}} {
            set box $edges
        } else {
            lassign $box x0 y0 x1 y1
            lassign $edges a0 b0 a1 b1
            set box [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
        }
    }
    return $box
}

proc overlaps_any {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other a0 b0 a1 b1
        if {$x0 <= $a1 && $a0 <= $x1 && $y0 <= $b1 && $b0 <= $y1} {
            return 1
        }
    }
    return 0
}

proc free_crossing_scan_enable_nets {} {
    set boxes {}
    set scan_enable {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK} || [llength [$net getITerms]] == 0} {
            continue
        }
        if {[$net getWire] eq "NULL"} {
            lappend boxes [pin_box $net]
            continue
        }
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SE" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
                lappend scan_enable $net
                break
            }
        }
    }
    set freed 0
    foreach net $scan_enable {
        if {[overlaps_any [pin_box $net] $boxes]} {
            odb::dbWire_destroy [$net getWire]
            incr freed
        }
    }
    utl::info FLW 125 "$freed of [llength $scan_enable] scan-enable nets cross the [llength $boxes] nets to route and are routed afresh"
}
free_crossing_scan_enable_nets

# Should the detailed router still stop on a pin with no access point (DRT-1231), the net of that
# pin is routed afresh too, in the next attempt.
file mkdir $reports
write_db $repaired
eco_route_attempts [info script] [thread_count] $access_nets 4
