# Detailed route of an ECO stage, one session for each attempt
#
# A detailed route that stops on DRT-1231 (a pin without access point) leaves the router's copy of
# the design half done: the ECO design's layout stage routed again in the same session after one
# such stop and was still routing 3 h 40 min later (run r16). So each attempt runs in a session of
# its own from the repaired database, and an attempt that stops so lists the nets of the pins that
# it names, which the next attempt routes afresh too.
#
# The stage's script calls eco_route_attempts after it has written the repaired database. The
# script runs again in the child session with ECO_STEP=route, where it reads the database and its
# routing settings and then calls eco_route_step.

# fill and decap cells of every threshold voltage, as the route stages place them
proc eco_fill_cells {} {
    set cells {}
    foreach vt {L R SL} {
        foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
            lappend cells ${cell}_ASAP7_75t_$vt
        }
    }
    return $cells
}

# Child session: route, fill and write the stage's database. Exit status 3 asks for another
# attempt with more nets routed afresh.
proc eco_route_step {drc_report access_nets out_odb} {
    set block [ord::get_db_block]
    set freed {}
    if {[file exists $access_nets]} {
        set channel [open $access_nets]
        set freed [read $channel]
        close $channel
    }
    foreach name $freed {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            utl::error FLW 68 "net $name of an earlier attempt is not in the database"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    utl::info FLW 64 "[llength $freed] nets freed for pins without access point"

    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        set names {}
        foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
            set slash [string last / $pin]
            set inst [$block findInst [string range $pin 0 $slash-1]]
            if {$inst eq "NULL"} {
                utl::error FLW 65 "DRT names pin $pin, which the database does not hold"
            }
            set name [[[$inst findITerm [string range $pin $slash+1 end]] getNet] getName]
            if {$name ni $freed} {
                lappend names $name
            }
        }
        if {![llength $names]} {
            utl::error FLW 66 "detailed route of the ECO failed, and freeing more nets cannot help: $message"
        }
        set channel [open $access_nets a]
        puts $channel [lsort -unique $names]
        close $channel
        utl::warn FLW 67 "no access point on pins of nets [lsort -unique $names]"
        exit 3
    }
    if {![design_is_routed]} {
        utl::error FLW 61 "some nets are left unrouted after the ECO"
    }
    filler_placement [eco_fill_cells]
    check_placement -verbose
    global_connect
    report_design_area
    write_db $out_odb
}

# Parent session: run the stage's script again with ECO_STEP=route until an attempt routes, at
# most ATTEMPTS times.
proc eco_route_attempts {script threads access_nets attempts} {
    file delete $access_nets
    for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
        set ::env(ECO_STEP) route
        set status 0
        if {[catch {exec [info nameofexecutable] -exit -no_init -threads $threads $script >@ stdout 2>@ stderr} \
                message options]} {
            set code [dict get $options -errorcode]
            if {[lindex $code 0] ne "CHILDSTATUS"} {
                utl::error FLW 56 "ECO route did not run: $message"
            }
            set status [lindex $code 2]
        }
        unset ::env(ECO_STEP)
        if {$status == 0} {
            break
        }
        if {$status != 3} {
            utl::error FLW 57 "ECO route attempt $attempt failed"
        }
    }
    if {$attempt > $attempts} {
        utl::error FLW 58 "the ECO route still finds pins without access point after $attempts attempts"
    }
    utl::info FLW 59 "ECO routed in $attempt attempts"
}
