# Clock arrival per register group and corner, against the mean over all registers
# (ODB, SDC_FILES, CORNERS, PARTITION_LIBS and SPEF one per corner or empty for estimates, OUT)
set corners $::env(CORNERS)
source flow/scripts/corners.tcl
source flow/scripts/constraints.tcl
source flow/scripts/stages.tcl
foreach corner $corners lib $::env(PARTITION_LIBS) {
    if {$lib ne ""} {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_stage_constraints $::env(SDC_FILES)
set_propagated_clock [all_clocks]
if {$::env(SPEF) eq ""} {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
} else {
    foreach corner $corners spef $::env(SPEF) {
        read_spef -corner $corner $spef
    }
}

# A database without a tree has registers on the clock port's own net.
set root [[[ord::get_db_block] findBTerm clk] getNet]
foreach iterm [$root getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        utl::error FLW 71 "[[$iterm getInst] getName] takes the clock port's own net: no clock tree"
    }
}
lassign [::clock_arrival::measure clk] name latencies means
if {![dict size $means]} {
    utl::error FLW 70 "no clock arrival at any register: the clock is ideal or stopped"
}

# port registers, as the port budgets see them
set port_registers {}
set inputs [lmap port [all_inputs] {
    if {[get_name $port] in {clk scan_en}} continue
    set port
}]
foreach pin [get_fanout -from $inputs -flat -endpoints_only] {
    if {![$pin is_top_level_port]} {
        dict set port_registers [get_full_name [$pin instance]] 1
    }
}
foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
    if {![$pin is_top_level_port]} {
        dict set port_registers [get_full_name [$pin instance]] 1
    }
}

set block [ord::get_db_block]
set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
proc group_of {pin} {
    set inst_name [get_full_name [$pin instance]]
    set master [get_property [$pin instance] ref_name]
    if {[string match DLL* $master] || [string match DHL* $master]} {
        return latches
    }
    if {[dict exists $::port_registers $inst_name]} {
        set inst [sta::sta_to_db_inst [$pin instance]]
        return [expr {[lindex [$inst getLocation] 0] < $::middle ? "ports_west" : "ports_east"}]
    }
    return registers
}

set groups {ports_west ports_east registers latches gates srams partitions}
set times {}
dict for {pin corner_times} $latencies {
    dict for {corner time} $corner_times {
        dict lappend times [list [group_of $pin] $corner] $time
    }
}
# clock gates and macro clock pins, which the mean leaves out
foreach inst [get_cells -hierarchical *] {
    set master [get_property $inst ref_name]
    if {[string match ICG* $master]} {
        set pins [get_pins -quiet [get_full_name $inst]/CLK]
        set group gates
    } elseif {[string match fakeram* $master]} {
        set pins [get_pins -quiet [get_full_name $inst]/clk]
        set group srams
    } elseif {$master eq "pic_partition"} {
        set pins [get_pins -quiet [get_full_name $inst]/clk]
        set group partitions
    } else {
        continue
    }
    foreach pin $pins {
        set vertex [lindex [$pin vertices] 0]
        dict for {clock corner_times} [::clock_arrival::at_vertex $vertex rise 1] {
            dict for {corner time} $corner_times {
                dict lappend times [list $group $corner] $time
            }
        }
    }
}

set out [open $::env(OUT) w]
puts $out [format "# clock arrival per group (ps): %s, parasitics %s" $::env(ODB) \
    [expr {$::env(SPEF) eq "" ? "estimated from placement" : "from SPEF"}]]
puts $out [format "%-12s %-3s %6s %8s %8s %8s %8s %9s %9s" group cor count min mean max spread \
    "min-ref" "max-ref"]
foreach corner $corners {
    set reference [expr {[dict get $means $corner] * 1e12}]
    puts $out [format "%-12s %-3s %6s %8s %8.1f %8s %8s %9s %9s" reference $corner - - $reference - - - -]
    foreach group $groups {
        if {![dict exists $times [list $group $corner]]} {
            puts $out [format "%-12s %-3s %6d" $group $corner 0]
            continue
        }
        set values [lmap t [dict get $times [list $group $corner]] {expr {$t * 1e12}}]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts $out [format "%-12s %-3s %6d %8.1f %8.1f %8.1f %8.1f %+9.1f %+9.1f" $group $corner \
            [llength $values] $low $mean $high [expr {$high - $low}] [expr {$low - $reference}] \
            [expr {$high - $reference}]]
    }
}
# the port registers furthest from the reference at the first corner
set corner [lindex $corners 0]
set reference [expr {[dict get $means $corner] * 1e12}]
set ranked {}
dict for {pin corner_times} $latencies {
    if {[group_of $pin] in {ports_west ports_east}} {
        lappend ranked [list [expr {[dict get $corner_times $corner] * 1e12 - $reference}] [get_full_name $pin]]
    }
}
puts $out "# port registers furthest from the reference at $corner (ps)"
foreach entry [lrange [lsort -real -decreasing -index 0 [lmap e $ranked {list [expr {abs([lindex $e 0])}] {*}$e}]] 0 9] {
    puts $out [format "%+8.1f %s" [lindex $entry 1] [lindex $entry 2]]
}
close $out
