# Flat timing of herderite_pic with the partition netlist in its four places, one mode and corner a session
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
set label $::env(FLAT_LABEL)
set instances {u_part0 u_part1 u_part2 u_part3}
sta::set_thread_count 4
file mkdir $out_dir

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

# Runs a command and returns what it printed, warnings included.
proc captured {args} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $args} result]
    set text [sta::redirect_string_end]
    if {$status} {
        fail "[lindex $args 0]: $result"
    }
    return $text
}

if {$::env(FLAT_CLOCKS) ni {propagated ideal}} {
    fail "clocks $::env(FLAT_CLOCKS): propagated or ideal"
}

switch $corner {
    SS {set check setup; set delay max}
    FF {set check hold; set delay min}
    default {fail "corner $corner: setup is timed at SS and hold at FF"}
}

set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set partition_netlist $::env(FLAT_PARTITION_NETLIST)
set partition_spef $::env(FLAT_PARTITION_SPEF)
set sdc_files $::env(FLAT_SDC)
set inputs [concat $top_netlist $partition_netlist $partition_spef $sdc_files]
if {$top_spef ne "none"} {
    lappend inputs $top_spef
}
foreach file $inputs {
    if {![file readable $file]} {
        fail "$file is missing"
    }
}

# kit cells and SRAMs at one corner
# The platform's SS tables carry a timing group on an output port, and its FF RVT tables give XOR,
# XNOR and half-adder cells a non-unate arc beside the unate ones. OpenSTA reports both on every read.
suppress_msg 1212 1111
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    foreach group [list AO_${vt}_${corner}_nldm_211120 INVBUF_${vt}_${corner}_nldm_220122 \
            OA_${vt}_${corner}_nldm_211120 SIMPLE_${vt}_${corner}_nldm_211120] {
        read_liberty $lib_dir/asap7sc7p5t_$group.lib.gz
    }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib

# both levels as one design
read_verilog $partition_netlist
read_verilog $top_netlist
set link_log [captured link_design herderite_pic]
if {[regexp -nocase {warning|error} $link_log]} {
    fail "link:\n$link_log"
}
foreach name $instances {
    set inst [sta::find_instance $name]
    if {$inst eq "NULL" || [$inst is_leaf] || [get_name [$inst cell]] ne "pic_partition"} {
        fail "$name is not linked to the partition netlist"
    }
}

# Taps, fill and decaps have no timing view and may stay in a netlist. Any other cell without
# one is a black box that would cut paths.
set physical 0
set latches 0
set unlinked {}
foreach inst [sta::network_leaf_instances] {
    if {[regexp {^D[HL]Lx} [get_name [$inst cell]]]} {
        incr latches
    }
    if {[$inst liberty_cell] ne "NULL"} {
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [get_name [$inst cell]]]} {
        incr physical
    } else {
        lappend unlinked "[get_full_name $inst] ([get_name [$inst cell]])"
    }
}
if {[llength $unlinked]} {
    fail "[llength $unlinked] instances have no timing view: [lrange $unlinked 0 9]"
}
set leaf_count [sta::network_leaf_instance_count]

# parasitics
# The top's SPEF names the partition pins as instance pins, and OpenSTA joins each of those nets to
# the partition net behind the pin that the partition's SPEF annotates under -path.
set spef_log ""
if {$top_spef ne "none"} {
    append spef_log [captured read_spef $top_spef]
}
foreach name $instances {
    append spef_log [captured read_spef -path $name $partition_spef]
}
set spef_warnings [regexp -all -line -inline {^Warning.*$} $spef_log]

# The report lists each driver, indented by one space, and under it any load that it misses.
# A driver with no load, such as a tree's dummy load, has nothing to annotate.
set annotation [captured report_parasitic_annotation -report_unannotated]
if {![regexp {Found \d+ unannotated drivers} $annotation] || ![regexp {Found \d+ partially unannotated drivers} $annotation]} {
    fail "cannot read the annotation report:\n$annotation"
}
set unannotated {}
set partial {}
set section ""
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
        set section unannotated
        continue
    }
    if {[regexp {^Found \d+ partially unannotated drivers} $line]} {
        set section partial
        continue
    }
    if {$section eq "" || ![regexp {^ (\S+)$} $line -> name]} {
        continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        fail "annotation report names $name, which is no pin"
    }
    set net [$pin net]
    if {$net eq "NULL" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
        continue
    }
    if {$top_spef eq "none" && ![string match u_part*/* $name]} {
        continue
    }
    lappend $section $name
}
set limit $::env(FLAT_UNANNOTATED_LIMIT)
set missing [expr {[llength $unannotated] + [llength $partial] + [llength $spef_warnings]}]
set annotation_file [open $out_dir/annotation.rpt w]
puts $annotation_file "unannotated drivers with loads: [llength $unannotated]"
puts $annotation_file [join $unannotated \n]
puts $annotation_file "partially annotated drivers: [llength $partial]"
puts $annotation_file [join $partial \n]
puts $annotation_file "SPEF warnings: [llength $spef_warnings]"
puts $annotation_file [join $spef_warnings \n]
puts $annotation_file "\n$annotation"
close $annotation_file
if {$missing > $limit} {
    fail "$missing nets without full parasitics or SPEF warnings (at most $limit), see $out_dir/annotation.rpt"
}

# constraints of the top for the mode
if {$::env(FLAT_CLOCKS) eq "propagated"} {
    set ::clock_tree_built 1
}
foreach file $sdc_files {
    set sdc_log [captured read_sdc $file]
    if {[regexp -nocase {warning|error} $sdc_log]} {
        fail "$file:\n$sdc_log"
    }
}
if {$::env(FLAT_CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
}

# OpenSTA passes no rising edge through an ICG cell whose SE is held at 1, so with scan_en held at
# its port in shift mode every register behind a clock gate would go untimed. The hold moves to the
# scan flops' select pins, where it picks the shift path, and the clock gates' SE pins stay free,
# so their clocks pass. Whatever else scan_en drives is then timed both ways, which only adds paths.
set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"]
if {![llength $scan_flops]} {
    fail "no scan flops in the netlist"
}
set select_pins [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
set held_at "its port"
if {$mode eq "shift"} {
    set sdc_text ""
    foreach file $sdc_files {
        set handle [open $file]
        append sdc_text [read $handle]
        close $handle
    }
    if {![regexp -line {^\s*set_case_analysis 1 \[get_ports \{?scan_en\}?\]\s*$} $sdc_text]} {
        fail "the shift SDC does not hold scan_en at 1 on its port"
    }
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 $select_pins
    set held_at "the select pins of [llength $select_pins] scan flops"
}

# Every register and SRAM input has a timed path, apart from those held constant by a tie cell or
# by the mode, such as the scan flops' select pins. An untimed one would leave its paths out of
# every figure below.
set untimed {}
set constant 0
foreach pin [all_registers -data_pins] {
    set slack [get_property $pin [expr {$delay eq "max" ? "slack_max" : "slack_min"}]]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
        continue
    }
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
        incr constant
        continue
    }
    lappend untimed [get_full_name $pin]
}
set handle [open $out_dir/untimed.rpt w]
puts $handle "register and SRAM data pins held constant: $constant"
puts $handle "register and SRAM data pins without a timed $check path: [llength $untimed]"
puts $handle [join $untimed \n]
close $handle

# The top's SDC derates only the LLR buffers' view twice. The partitions' SDCs do the same for
# their own SRAMs, so we add that here to time them as their level does.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# The SDC comes with its port reference resolved on the top's database.
set reference "none"
foreach file $sdc_files {
    set handle [open $file]
    set text [read $handle]
    close $handle
    regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $text -> reference
}
if {$reference eq "none" || [string match u_part* $reference]} {
    fail "the SDC gives no port reference among the top's registers: $reference"
}

# Reports the worst paths of a group to a file, and returns {slack startpoint endpoint} for each
# with the number of paths left out of the list. A path into a lockup latch that borrows time ends
# with a slack of 0 and goes on from the latch as a path of its own, so we list only the latter.
proc report_paths {file count args} {
    set text [captured report_checks {*}$args -group_path_count [expr {$count + $::latches}] \
        -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1]
    set handle [open $file w]
    puts $handle $text
    close $handle

    # The endpoint is the data path's last pin, which names an SRAM's pin rather than the SRAM.
    set rows {}
    set borrowed 0
    set blocks [lrange [split [string map {Startpoint: \x01} $text] \x01] 1 end]
    foreach block $blocks {
        regexp {^\s*(\S+)} $block -> start
        set end ""
        set slack ""
        set previous ""
        foreach line [split $block \n] {
            if {[string match "*data arrival time" [string trimright $line]] && $end eq ""} {
                regexp {[v^] (\S+) \(} $previous -> end
            }
            regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack
            set previous $line
        }
        if {$end eq "" || $slack eq ""} {
            fail "$file: cannot read the path from $start"
        }
        set pin [sta::find_pin $end]
        if {$slack == 0 && $pin ne "NULL" && [regexp {^D[HL]Lx} [get_name [[$pin instance] cell]]]} {
            incr borrowed
            continue
        }
        lappend rows [list $slack $start $end]
    }
    return [list [lrange [lsort -real -index 0 $rows] 0 $count-1] $borrowed]
}

proc write_table {handle title paths} {
    lassign $paths rows borrowed
    puts $handle "$title\n"
    puts $handle [format "%10s  %-60s  %s" "slack ps" startpoint endpoint]
    foreach row $rows {
        lassign $row slack start end
        puts $handle [format "%10.1f  %-60s  %s" $slack $start $end]
    }
    if {$borrowed} {
        puts $handle "$borrowed paths into lockup latches that borrow time are left out"
    }
    puts $handle ""
}

proc picoseconds {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}

# whole design
set worst [picoseconds [sta::worst_slack_cmd $delay]]
set total [picoseconds [sta::total_negative_slack_cmd $delay]]
set violations [sta::endpoint_violation_count $delay]
set worst_paths [report_paths $out_dir/worst_paths.rpt 10 -path_delay $delay -endpoint_path_count 1]
if {![llength [lindex $worst_paths 0]]} {
    fail "no $check paths"
}

# Paths through a partition pin, in either direction and between partitions.
set boundary [get_pins -quiet [lmap name $instances {string cat $name /*}]]
set crossing_paths [report_paths $out_dir/crossing_paths.rpt 10 -path_delay $delay -through $boundary \
    -endpoint_path_count 1]
if {![llength [lindex $crossing_paths 0]]} {
    fail "no $check paths cross a partition boundary"
}

# Paths that start and end inside one partition instance, in its placed context.
set inside {}
foreach name $instances {
    set cells [get_cells $name/*]
    set paths [report_paths $out_dir/${name}_paths.rpt 5 -path_delay $delay -from $cells -to $cells \
        -endpoint_path_count 1]
    if {![llength [lindex $paths 0]]} {
        fail "no $check paths inside $name"
    }
    dict set inside $name $paths
}

# Boundary paths of each placed partition: from the top into its registers through its input
# pins, and from its registers through its output pins to the top. Every endpoint is listed once.
# The path ends of one search are freed by the next, so each list is read before the next search.
set context_names $::env(FLAT_CONTEXTS)
if {![llength $context_names]} {
    fail "no partition instances named for the boundary report"
}
set path_limit 100000
set contexts {}
foreach name $context_names {
    set inst [sta::find_instance $name]
    if {$inst eq "NULL" || [$inst is_leaf] || [get_name [$inst cell]] ne "pic_partition"} {
        fail "boundary of $name: no partition instance of that name"
    }
    set cells [get_cells $name/*]
    foreach direction {into out} {
        if {$direction eq "into"} {
            set filter [list -through [get_pins $name/* -filter "direction == input"] -to $cells]
        } else {
            set filter [list -from $cells -through [get_pins $name/* -filter "direction == output"]]
        }
        if {[catch {find_timing_paths -path_delay $delay {*}$filter -group_path_count $path_limit \
                -endpoint_path_count 1} ends]} {
            fail "boundary of $name, $direction: $ends"
        }
        if {[llength $ends] >= $path_limit} {
            fail "boundary of $name, $direction: more than $path_limit endpoints"
        }

        set rows {}
        set borrowed 0
        set endpoints {}
        set failing {}
        foreach end $ends {
            set slack [$end slack]
            if {$slack == 0 && [$end is_latch_check]} {
                incr borrowed
                continue
            }
            set pin [get_full_name [$end pin]]
            dict set endpoints $pin 1
            if {$slack < 0} {
                dict set failing $pin 1
            }
            lappend rows [list [picoseconds $slack] [get_full_name [get_property $end startpoint]] $pin]
        }
        if {![llength $rows]} {
            fail "no $check paths $direction $name"
        }
        set rows [lsort -real -index 0 $rows]
        dict set contexts $name $direction [dict create worst [lindex $rows 0 0] \
            violations [dict size $failing] endpoints [dict size $endpoints] \
            paths [list [lrange $rows 0 4] $borrowed]]
    }
}

set handle [open $out_dir/contexts.txt w]
puts $handle "$mode $check at $corner, boundary paths of the placed partitions ($label)\n"
puts $handle [format "%-10s %-10s %10s %10s %10s" instance direction "slack ps" violating endpoints]
dict for {name directions} $contexts {
    dict for {direction figures} $directions {
        puts $handle [format "%-10s %-10s %10s %10d %10d" $name $direction [dict get $figures worst] \
            [dict get $figures violations] [dict get $figures endpoints]]
    }
}
close $handle
set handle [open $out_dir/contexts_paths.txt w]
puts $handle "herderite_pic boundary $check timing, mode $mode, corner $corner ($label)\n"
dict for {name directions} $contexts {
    dict for {direction figures} $directions {
        write_table $handle "worst paths $direction $name" [dict get $figures paths]
    }
}
close $handle

set parasitics [expr {$top_spef eq "none" ? "partitions only" : "top and partitions"}]
set handle [open $out_dir/paths.txt w]
puts $handle "herderite_pic flat $check timing, mode $mode, corner $corner ($label)"
puts $handle "top netlist $top_netlist, SPEF $top_spef"
puts $handle "partition netlist $partition_netlist, SPEF $partition_spef"
puts $handle "$leaf_count cells, $physical without timing, clocks $::env(FLAT_CLOCKS), port reference $reference"
puts $handle "scan_en held at $held_at; register and SRAM data pins: $constant held constant, [llength $untimed] untimed (untimed.rpt)\n"
puts $handle "worst slack $worst ps, total negative slack $total ps, $violations violating endpoints\n"
write_table $handle "worst paths" $worst_paths
write_table $handle "worst paths across a partition boundary" $crossing_paths
dict for {name paths} $inside {
    write_table $handle "worst paths inside $name" $paths
}
close $handle

set line [format "mode=%s corner=%s check=%s wns_ps=%s tns_ps=%s violations=%d untimed=%d crossing_wns_ps=%s" \
    $mode $corner $check $worst $total $violations [llength $untimed] [lindex $crossing_paths 0 0 0]]
dict for {name paths} $inside {
    append line [format " %s_wns_ps=%s" $name [lindex $paths 0 0 0]]
}
append line " clocks=$::env(FLAT_CLOCKS) parasitics=\"$parasitics\" label=\"$label\""
set handle [open $out_dir/summary.txt w]
puts $handle $line
close $handle
puts $line
