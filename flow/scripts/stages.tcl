# Constraints and slack reports shared by the stages after placement

# The SDC, with scan_en left free so that repair also meets hold on the shift paths (QN to SI).
# Sign-off holds scan_en constant in both modes and never times the paths that start at it, so we
# leave them out here too.
proc read_stage_constraints {files} {
    read_constraints $files
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
}

# worst and total slack of each corner, setup and hold, in ps
proc report_corner_slack {} {
    foreach corner $::corners {
        set scene [sta::find_scene $corner]
        set figures {}
        foreach side {max min} {
            lappend figures [expr {[sta::worst_slack_scene $scene $side] * 1e12}] \
                [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
        }
        utl::info FLW 40 [format "%s setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $corner {*}$figures]
    }
}

# Hold margin at the input ports, for repair only. The port budgets count from the registers'
# mean clock arrival, which the top measures over its own registers. Flat timing measures it over
# the partitions' registers too, which are four fifths of all and came out up to 28 ps earlier at
# FF on a clean rebuild (run r13): hold from the input ports then missed by 12.6 ps flat while the
# top met it. The minimum input delays are set below the specification's by the margin while the
# flow repairs; the finish stage and sign-off read the SDC as it stands.
proc add_input_hold_margin {margin_ps} {
    set inputs [lsearch -all -inline -not -exact [lmap port [get_ports -quiet *] {
        expr {[get_property $port direction] eq "input" ? [get_full_name $port] : ""}}] ""]
    set inputs [lsearch -all -inline -not -regexp $inputs {^(clk|scan_en)$}]
    if {![llength $inputs]} {
        utl::error FLW 112 "no input ports for the hold margin"
    }
    set_input_delay {*}[at_mean_arrival clk] -min [expr {-$margin_ps}] [get_ports $inputs]
    utl::info FLW 113 "[llength $inputs] input ports repaired with $margin_ps ps of hold margin beyond the specification's"
}
