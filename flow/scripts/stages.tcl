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
