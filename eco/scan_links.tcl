# The ECO design's new scan links on its final database and extracted parasitics, in shift mode:
# setup at SS and hold at FF at the scan input of each new register and of the frozen register that
# follows them. A report for the run record; the sign-off command's timing check is the judge.
set corners {SS FF}
source flow/scripts/corners.tcl
source flow/scripts/constraints.tcl
read_db $::env(ODB)
read_constraints $::env(SDC_FILES)
set_propagated_clock [all_clocks]
foreach corner $corners {
    read_spef -corner $corner $::env(SPEF)
}

proc chain_names {path} {
    set names {}
    set file [open $path]
    foreach line [split [read $file] \n] {
        if {[regexp {^  (\S+)$} $line -> name]} {
            lappend names $name
        }
    }
    close $file
    return $names
}

set frozen [dict create]
foreach name [chain_names $::env(FROZEN_CHAINS)] {
    dict set frozen $name 1
}
set ends {}
set after 0
foreach name [chain_names $::env(ECO_CHAINS)] {
    if {![dict exists $frozen $name]} {
        lappend ends $name
        set after 1
    } elseif {$after} {
        lappend ends $name
        set after 0
    }
}
if {[llength $ends] < 2} {
    utl::error FLW 140 "the chain lists name no new register"
}

set report [open $::env(REPORT) w]
puts $report "scan input                                               setup SS (ps)   hold FF (ps)"
set worst_hold ""
set worst_setup ""
foreach name $ends {
    set pin [get_pins $name/SI]
    set paths {}
    foreach {delay scene} {max SS min FF} {
        set path [lindex [find_timing_paths -to $pin -path_delay $delay -scenes $scene] 0]
        if {$path eq ""} {
            utl::error FLW 141 "no $delay path at $scene ends at $name/SI"
        }
        lappend paths [get_property $path slack]
    }
    lassign $paths setup hold
    if {$worst_hold eq "" || $hold < $worst_hold} {
        set worst_hold $hold
    }
    if {$worst_setup eq "" || $setup < $worst_setup} {
        set worst_setup $setup
    }
    puts $report [format "%-56s %12.1f %14.1f" [string map {\\ {}} $name] $setup $hold]
}
puts $report [format "worst: setup %.1f ps at SS, hold %.1f ps at FF, on %d links" $worst_setup $worst_hold [llength $ends]]
close $report
utl::info FLW 142 [format "new scan links in shift mode: setup %.1f ps at SS, hold %.1f ps at FF (6 ps aimed at)" \
    $worst_setup $worst_hold]
