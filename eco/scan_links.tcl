# The ECO design's new scan links on its final database and extracted parasitics, in shift mode:
# the worst setup and hold slack of SS and FF at the scan input of each new register and of the
# frozen register that follows them. A report for the run record; the sign-off command's timing
# check is the judge.
set corners {SS FF}
source flow/scripts/corners.tcl
source flow/scripts/constraints.tcl
source flow/scripts/stages.tcl
read_db $::env(ODB)
# The shift SDC holds scan_en at 1, and OpenSTA passes no clock edge through a clock gate whose
# test enable is held so, which would leave every register behind a gate untimed here. scan_en is
# left free instead, as in the flow's stages, with the shift SDC's clock and uncertainty.
read_stage_constraints $::env(SDC_FILES)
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
puts $report "scan input (shift mode, worst of SS and FF)                setup (ps)     hold (ps)"
set worst_hold ""
set worst_setup ""
foreach name $ends {
    set pin [get_pins $name/SI]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e20 || abs($hold) > 1e20} {
        utl::error FLW 141 "$name/SI is not timed (setup '$setup', hold '$hold')"
    }
    if {$worst_hold eq "" || $hold < $worst_hold} {
        set worst_hold $hold
    }
    if {$worst_setup eq "" || $setup < $worst_setup} {
        set worst_setup $setup
    }
    puts $report [format "%-56s %12.1f %14.1f" [string map {\\ {}} $name] $setup $hold]
}
puts $report [format "worst: setup %.1f ps, hold %.1f ps, on %d links" $worst_setup $worst_hold [llength $ends]]
close $report
utl::info FLW 142 [format "new scan links in shift mode: setup %.1f ps, hold %.1f ps (6 ps aimed at)" \
    $worst_setup $worst_hold]
