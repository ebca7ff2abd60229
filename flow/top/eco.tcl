# Top ECO on the routed database: the last setup, hold and slew misses, mended by sizing and
# buffers, with only the changed nets routed again
set results $::env(RESULTS)
set_thread_count 4
set corners {SS FF}
source flow/scripts/corners.tcl
source flow/scripts/constraints.tcl
source flow/scripts/stages.tcl
read_liberty -corner SS $::env(PARTITION_LIB)
read_liberty -corner FF $::env(PARTITION_FAST_LIB)
set reports $results/reports
file mkdir $reports

# The stage runs in several sessions. Extraction rewrites every wire and drops the router's
# patches, so it runs in a session of its own (step extract). A detailed route that stops on
# DRT-1231 leaves the router's copy of the design half done, so each attempt starts afresh from the
# repaired database (step route).
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "repair"}]
set script [info script]
set repaired $results/6_eco_repair.odb
set access_nets $results/6_eco_access_nets.txt

proc run_step {step} {
    set ::env(ECO_STEP) $step
    set status 0
    if {[catch {exec [info nameofexecutable] -exit -no_init -threads 4 $::script >@ stdout 2>@ stderr} \
            message options]} {
        set code [dict get $options -errorcode]
        if {[lindex $code 0] ne "CHILDSTATUS"} {
            utl::error FLW 90 "ECO step $step did not run: $message"
        }
        set status [lindex $code 2]
    }
    unset ::env(ECO_STEP)
    return $status
}

# database, wire values and routing layers as in the route stage
proc open_database {file} {
    read_db $file
    source $::platform/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2 0.5
    set_global_routing_layer_adjustment M3 0.3
    set_global_routing_layer_adjustment M4-M7 0.2
    return [ord::get_db_block]
}

# ASAP7 has one set of extraction rules, which serves both corners.
proc extract {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
}

proc read_timing {spef} {
    set ::clock_tree_built 1
    read_stage_constraints $::env(SDC_FILES)
    set_propagated_clock [all_clocks]
    foreach corner $::corners {
        read_spef -corner $corner $spef
    }
    report_corner_slack
}

# Endpoints under a margin, setup at SS or hold at FF. The scan lockup latches borrow time and show
# 0 ps, so a latch counts only when it is negative.
proc misses {side margin} {
    set count 0
    foreach path [find_timing_paths -path_delay $side -scenes [dict get {max SS min FF} $side] \
            -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {[get_property $path slack] < 0 || [$pin is_top_level_port]
                || ![string match {D[HL]L*} [get_property [$pin instance] ref_name]]} {
            incr count
        }
    }
    return $count
}

# Pins over Liberty's slew limit at any corner, as sign-off holds them (run r17: at SS, the gate
# enable of output queue row 70, 384 ps against 320 ps, and its driver). Each is read from the
# timer's report, and an unparsed line stops the stage.
proc slew_misses {} {
    utl::teeStringBegin
    report_check_types -max_slew -violators
    set report [utl::teeStringEnd]
    set pins {}
    foreach line [split $report \n] {
        if {![string match *VIOLATED* $line]} {
            continue
        }
        if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)\s*$} $line -> pin]} {
            utl::error FLW 106 "unparsed slew report line: $line"
        }
        lappend pins $pin
    }
    if {[llength $pins] != [sta::max_slew_violation_count]} {
        utl::error FLW 107 "the slew report lists [llength $pins] pins, the timer counts [sta::max_slew_violation_count]"
    }
    return $pins
}

# A net with a pin over the slew limit gets a buffer beside its driver, which then drives the
# net's wire and loads; the driver keeps only the short stub to the buffer.
proc buffer_slew_nets {block pins} {
    set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
    # the driver of each net first, since a buffer moves the driver onto a new net
    set drivers {}
    foreach name $pins {
        set net [get_nets -of_objects [get_pins [string map {[ \\[ ] \\]} $name]]]
        set found [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $found] != 1} {
            utl::error FLW 108 "net [get_full_name $net] has [llength $found] driver pins"
        }
        dict set drivers [get_full_name $found] $found
    }
    set index 0
    dict for {driver pin} $drivers {
        incr index
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        set db_net [$iterm getNet]
        set stub [odb::dbNet_create $block eco_slew_net_$index]
        set buffer [odb::dbInst_create $block $master eco_slew_buf_$index]
        $iterm disconnect
        $iterm connect $stub
        [$buffer findITerm A] connect $stub
        [$buffer findITerm Y] connect $db_net
        lassign [$inst getLocation] x y
        $buffer setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
        $buffer setPlacementStatus PLACED
        utl::info FLW 109 "[$buffer getName] buffers net [$db_net getName] beside its driver $driver"
    }
}

# pins of each signal and clock net, as inst/term names
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK}} {
            dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
                string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
            }]]
        }
    }
    return $pins
}

# the net of a pin that DRT names: inst/term, or PIN/port
proc pin_net {block pin} {
    set slash [string last / $pin]
    set owner [string range $pin 0 $slash-1]
    set term [string range $pin $slash+1 end]
    if {$owner eq "PIN"} {
        set object [$block findBTerm $term]
    } elseif {[set inst [$block findInst $owner]] ne "NULL"} {
        set object [$inst findITerm $term]
    } else {
        set object NULL
    }
    if {$object eq "NULL"} {
        utl::error FLW 104 "DRT names pin $pin, which the database does not hold"
    }
    return [$object getNet]
}

if {$step eq "extract"} {
    open_database $results/6_route.odb
    extract $results/6_route.spef
    exit
}

if {$step eq "route"} {
    set block [open_database $repaired]

    # Nets that an earlier attempt found without access point lose their wires too and are routed
    # again from their guides.
    set freed {}
    if {[file exists $access_nets]} {
        set freed [read [set channel [open $access_nets]]]
        close $channel
    }
    foreach name $freed {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    utl::info FLW 91 "[llength $freed] nets freed for pins without access point"

    # The clock tree's rules of double spacing are taken off for the route and put back after it.
    # Read back from the database, the router held the tapered wires at the clock pins to them too,
    # and found about 1,300 spacing violations on M1 and M2 that it could not mend.
    set rules {}
    foreach net [$block getNets] {
        if {[set rule [$net getNonDefaultRule]] ne "NULL"} {
            lappend rules $net $rule
            $net setNonDefaultRule NULL
        }
    }

    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $reports/6_eco_drc.rpt -drc_report_iter_step 1 -verbose 1} message]
    set log [utl::teeStringEnd]
    foreach {net rule} $rules {
        $net setNonDefaultRule $rule
    }
    if {$failed} {
        set names {}
        foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
            set name [[pin_net $block $pin] getName]
            if {$name ni $freed} {
                lappend names $name
            }
        }
        if {![llength $names]} {
            utl::error FLW 92 "detailed route of the ECO failed, and freeing more nets cannot help: $message"
        }
        set channel [open $access_nets a]
        puts $channel [lsort -unique $names]
        close $channel
        utl::warn FLW 93 "no access point on pins of [llength [lsort -unique $names]] nets: [lsort -unique $names]"

        # Exit status 3 asks for another attempt.
        exit 3
    }

    # routing checks
    set markers [regexp -all {violation type} [read [set channel [open $reports/6_eco_drc.rpt]]]]
    close $channel
    set open {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && [$net getITermCount] + [$net getBTermCount] > 1
                && [$net getWire] eq "NULL"} {
            lappend open [$net getName]
        }
    }
    set antennas [check_antennas]
    utl::info FLW 94 "ECO route: $markers routing violations, [llength $open] nets without wires, $antennas antenna violations"
    if {$markers || [llength $open] || $antennas || ![design_is_routed]} {
        utl::error FLW 95 "the ECO route is not clean, see $reports/6_eco_drc.rpt; nets without wires: [lrange $open 0 19]"
    }

    # fill as in the route stage
    set fill_cells {}
    foreach vt {L R SL} {
        foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
            lappend fill_cells ${cell}_ASAP7_75t_$vt
        }
    }
    filler_placement $fill_cells
    check_placement -verbose
    global_connect
    report_design_area
    write_db $results/6_eco.odb

    # timing on the new wires, once the database is written
    extract $results/6_eco.spef
    read_timing $results/6_eco.spef
    utl::info FLW 105 "after the ECO: [misses max 0] setup endpoints under 0 ps at SS, [misses min 0] hold endpoints under 0 ps at FF, [llength [slew_misses]] pins over the slew limit at SS"
    report_checks -path_delay max -scenes SS -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint \
        -fields {slew cap fanout input_pins} -digits 1 > $reports/6_eco_setup.rpt
    report_checks -path_delay min -scenes FF -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint \
        -fields {slew cap fanout input_pins} -digits 1 > $reports/6_eco_hold.rpt
    exit
}

# timing of the routed database
if {[run_step extract]} {
    utl::error FLW 96 "extraction of $results/6_route.odb failed"
}
set block [open_database $results/6_route.odb]
read_timing $results/6_route.spef

# The extraction here is the one that sign-off reads (-11.846 ps in both on run r10), so the
# margins only have to cover the nets that the ECO routes again.
set setup_margin 5
set hold_margin 1
set setup_misses [misses max $setup_margin]
set hold_misses [misses min $hold_margin]
set slew_pins [slew_misses]
utl::info FLW 97 "$setup_misses setup endpoints under $setup_margin ps at SS, $hold_misses hold endpoints under $hold_margin ps at FF, [llength $slew_pins] pins over the slew limit at SS"
if {$setup_misses == 0 && $hold_misses == 0 && ![llength $slew_pins]} {
    file copy -force $results/6_route.odb $results/6_eco.odb
    utl::info FLW 98 "nothing to repair: 6_eco.odb is 6_route.odb unchanged"
    exit
}

# Setup by Vt swaps and sizing first, buffers only where those leave a miss. Pin swaps, cloning
# and buffer removal move pins between nets of cells that stay as they are, so they are left out.
# The global router's incremental mode is open while cells change, since its callback crashes
# without it.
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
set pins_before [net_pins $block]
global_route -start_incremental
if {[llength $slew_pins]} {
    buffer_slew_nets $block $slew_pins
}
if {$setup_misses} {
    repair_timing -setup -setup_margin $setup_margin -sequence vt_swap,sizeup -skip_last_gasp
}
if {[misses max 0]} {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
        -skip_last_gasp
}
if {[misses min $hold_margin]} {
    repair_timing -hold -hold_margin $hold_margin
}
report_corner_slack

# Only new and resized cells move in legalization.
set locked {}
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Every net of a changed cell, and every net whose pins changed, is routed again.
set touched {}
foreach inst $changed {
    set before [expr {[dict exists $masters [$inst getName]] ? [dict get $masters [$inst getName]] : "new"}]
    utl::info FLW 99 "[$inst getName]: $before to [[$inst getMaster] getName]"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name pins} [net_pins $block] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        dict set touched $name [$block findNet $name]
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
utl::info FLW 100 "[llength $changed] cells new or resized, [dict size $touched] nets to route again"
write_db $repaired

# Detailed route. Each attempt that stops on DRT-1231 adds the nets of the pins that it names to
# those routed again, up to four attempts.
file delete $access_nets
set attempts 4
for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    set status [run_step route]
    if {$status == 0} {
        break
    }
    if {$status != 3} {
        utl::error FLW 101 "ECO route attempt $attempt failed"
    }
}
if {$attempt > $attempts} {
    utl::error FLW 102 "the ECO route still finds pins without access point after $attempts attempts"
}
utl::info FLW 103 "ECO routed in $attempt attempts"
