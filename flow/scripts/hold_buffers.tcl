# Hold buffers of one level's database by the class of the endpoint that they feed
set corners {SS FF}
source flow/scripts/corners.tcl
source flow/scripts/constraints.tcl
source flow/scripts/stages.tcl
if {$::env(PARTITION_LIB) ne ""} {
    read_liberty -corner SS $::env(PARTITION_LIB)
    read_liberty -corner FF $::env(PARTITION_FAST_LIB)
}
read_db $::env(ODB)

# hold buffers, SRAMs and partitions
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffers {}
set srams {}
set partitions {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match hold* [$inst getName]] && ([string match BUF* $master] || [string match HB* $master])} {
        lappend buffers $inst
    } elseif {[string match fakeram_* $master]} {
        lappend srams $inst
    } elseif {$master eq "pic_partition"} {
        lappend partitions $inst
    }
}
if {![llength $buffers]} {
    utl::error FLW 80 "$::env(ODB) holds no hold buffers (BUF or HB cells named hold*)"
}
if {![llength $srams]} {
    utl::error FLW 81 "$::env(ODB) holds no fakeram SRAM, so there is no SRAM class or pin channel"
}

# timing at SS and FF, on the given extraction or else on placement estimates as in the tree stage
set ::clock_tree_built 1
read_stage_constraints $::env(SDC_FILES)
set_propagated_clock [all_clocks]
if {$::env(SPEF) ne ""} {
    foreach corner $corners {
        read_spef -corner $corner $::env(SPEF)
    }
} else {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
report_corner_slack

# Port registers, as the port budgets see them. The scan ports are left out, because their links
# count as scan links.
set port_registers {}
set inputs [lmap port [all_inputs] {
    if {[string match scan_* [get_name $port]] || [get_name $port] eq "clk"} continue
    set port
}]
set outputs [lmap port [all_outputs] {
    if {[string match scan_* [get_name $port]]} continue
    set port
}]
foreach pin [get_fanout -from $inputs -flat -endpoints_only] {
    if {![$pin is_top_level_port]} {
        dict set port_registers [get_full_name [$pin instance]] 1
    }
}
foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
    if {![$pin is_top_level_port]} {
        dict set port_registers [get_full_name [$pin instance]] 1
    }
}

set classes {"SRAM inputs" "partition inputs" "port registers" "scan links" "other endpoints" "no endpoint"}
proc endpoint_class {pin} {
    if {[$pin is_top_level_port]} {
        return "port registers"
    }
    set inst [$pin instance]
    set master [get_property $inst ref_name]
    if {[string match fakeram_* $master]} {
        return "SRAM inputs"
    }
    if {$master eq "pic_partition"} {
        return "partition inputs"
    }
    if {[get_property $pin lib_pin_name] in {SI SCD SE} || [string match DLL* $master] || [string match DHL* $master]} {
        return "scan links"
    }
    if {[dict exists $::port_registers [get_full_name $inst]]} {
        return "port registers"
    }
    return "other endpoints"
}

# Places: an SRAM's pin channel (within 20 um of an SRAM), the column between the west and east
# partitions, or the west or east side.
set die [$block getDieArea]
set west_edge [$die xMin]
set east_edge [$die xMax]
foreach partition $partitions {
    set box [$partition getBBox]
    if {[$box xMin] + [$box xMax] < [$die xMin] + [$die xMax]} {
        set west_edge [expr {max($west_edge, [$box xMax])}]
    } else {
        set east_edge [expr {min($east_edge, [$box xMin])}]
    }
}
if {![llength $partitions]} {
    set west_edge [expr {([$die xMin] + [$die xMax]) / 2}]
    set east_edge $west_edge
}
set places {"SRAM channel" column west east}

# each buffer's delay at FF (early) and SS (late), the mean of rise and fall, and its place
set delay {}
set place {}
set heads 0
foreach buffer $buffers {
    set name [$buffer getName]
    set input [get_pins $name/A]
    set output [get_pins $name/Y]
    foreach side {min max} corner {FF SS} {
        set rise [expr {[get_property $output arrival_${side}_rise] - [get_property $input arrival_${side}_rise]}]
        set fall [expr {[get_property $output arrival_${side}_fall] - [get_property $input arrival_${side}_fall]}]
        dict set delay $name $corner [expr {($rise + $fall) / 2}]
    }
    set box [$buffer getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set where [expr {$x < $west_edge ? "west" : $x > $east_edge ? "east" : "column"}]
    foreach sram $srams {
        set box [$sram getBBox]
        set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
        set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
        if {hypot($dx, $dy) <= 20 * $dbu} {
            set where "SRAM channel"
        }
    }
    dict set place $name $where
    set head 1
    foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match hold* [[$iterm getInst] getName]]} {
            set head 0
        }
    }
    incr heads $head
}

# A partition's outputs are launched by its own tree, which its view gives as the clock tree path
# after its clk pin. We take the midpoint of the min and max paths at FF, as the tree stage does.
set partition_latency 0
if {$::env(PARTITION_FAST_LIB) ne ""} {
    set channel [open $::env(PARTITION_FAST_LIB) r]
    set text [read $channel]
    close $channel
    set clock [string range $text [string first {pin("clk")} $text] end]
    foreach side {min max} {
        if {![regexp "timing_type : ${side}_clock_tree_path;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[0-9.\]+)\"" \
                $clock -> value]} {
            utl::error FLW 83 "$::env(PARTITION_FAST_LIB) gives no ${side}_clock_tree_path on clk"
        }
        set partition_latency [expr {$partition_latency + $value / 2}]
    }
}

# A path is gone at the next timing query, so each is read out at once.
proc read_path {path_end} {
    set path [$path_end path]
    set start [[$path start_path] pin]
    set from_partition [expr {![$start is_top_level_port] && [get_property [$start instance] ref_name] eq "pic_partition"}]
    set pins [$path pins]
    set on_path {}
    foreach pin $pins {
        set name [get_full_name $pin]
        if {[string match hold*/Y $name] && [dict exists $::delay [file dirname $name]]} {
            lappend on_path [file dirname $name]
        }
    }
    return [dict create pin [$path_end pin] slack [expr {[$path_end slack] * 1e12}] \
        capture [expr {[$path_end target_clk_delay] * 1e12}] start [get_full_name $start] \
        start_arrival [expr {[[$path start_path] arrival] * 1e12}] from_port [$start is_top_level_port] \
        from_partition $from_partition \
        clock_pin [lindex $pins [expr {[lsearch -exact $pins $start] + 1}]] buffers $on_path]
}
proc launch_arrival {path} {
    if {[dict get $path from_port]} {
        return [dict get $path start_arrival]
    }
    set arrival [get_property [dict get $path clock_pin] arrival_min_rise]
    return [expr {[dict get $path from_partition] ? $arrival + $::partition_latency : $arrival}]
}
proc added_delay {path corner} {
    set total 0
    foreach name [dict get $path buffers] {
        set total [expr {$total + [dict get $::delay $name $corner]}]
    }
    return $total
}

# The worst hold path at FF through any hold buffer, one to each endpoint. A buffer joins the
# endpoint of the first path that it is on, worst first, and a buffer on none of these paths gets
# the worst path through itself.
set owner {}
set endpoints {}
proc take_path {path} {
    set endpoint [get_full_name [dict get $path pin]]
    foreach name [dict get $path buffers] {
        if {[dict exists $::owner $name]} {
            continue
        }
        dict set ::owner $name $endpoint
        if {![dict exists $::endpoints $endpoint]} {
            dict set ::endpoints $endpoint $path
            dict set ::endpoints $endpoint count 0
        }
        dict set ::endpoints $endpoint count [expr {[dict get $::endpoints $endpoint count] + 1}]
    }
}
set buffer_outputs [get_pins [lmap buffer $buffers {string cat [$buffer getName] /Y}]]
set hold_paths [lmap path_end [find_timing_paths -through $buffer_outputs -path_delay min -scenes FF \
    -group_path_count [llength $buffers] -endpoint_path_count 1 -unique_paths_to_endpoint] {read_path $path_end}]
foreach path $hold_paths {
    take_path $path
}
set alone 0
foreach buffer $buffers {
    set name [$buffer getName]
    if {[dict exists $owner $name]} {
        continue
    }
    set path_end [lindex [find_timing_paths -through [get_pins $name/Y] -path_delay min -scenes FF] 0]
    if {$path_end eq ""} {
        dict set owner $name ""
        continue
    }
    take_path [read_path $path_end]
    incr alone
}
utl::info FLW 82 "[llength $buffers] hold buffers in $heads chains feed [dict size $endpoints] endpoints ($alone buffers traced alone)"

dict for {endpoint path} $endpoints {
    dict set endpoints $endpoint class [endpoint_class [dict get $path pin]]
    dict set endpoints $endpoint added [added_delay $path FF]
    dict set endpoints $endpoint skew [expr {[dict get $path capture] - [launch_arrival $path]}]
}

# setup at SS on the same endpoints, with and without the hold buffers' late delay
set endpoint_pins [lmap path [dict values $endpoints] {dict get $path pin}]
set setup_paths [lmap path_end [find_timing_paths -to $endpoint_pins -path_delay max -scenes SS \
    -group_path_count [llength $endpoint_pins] -endpoint_path_count 1 -unique_paths_to_endpoint] {read_path $path_end}]
foreach path $setup_paths {
    set endpoint [get_full_name [dict get $path pin]]
    dict set endpoints $endpoint setup [dict get $path slack]
    dict set endpoints $endpoint setup_without [expr {[dict get $path slack] + [added_delay $path SS]}]
}

# read paths of each SRAM, which lose at FF whatever its clock gains by moving earlier
set read_slack {}
foreach sram $srams {
    set read_pins [get_pins [$sram getName]/rd_out*]
    foreach side {min max} corner {FF SS} {
        dict set read_slack [$sram getName] $corner -
        foreach path_end [find_timing_paths -through $read_pins -path_delay $side -scenes $corner] {
            dict set read_slack [$sram getName] $corner [format %.1f [expr {[$path_end slack] * 1e12}]]
        }
    }
}

# Clock arrivals again without the derates. The skew of the tree itself is then apart from the
# early and late derates, which the hold check adds on the paths that the two clocks do not share.
unset_timing_derate
set nominal_paths [lmap path_end [find_timing_paths -to $endpoint_pins -path_delay min -scenes FF \
    -group_path_count [llength $endpoint_pins] -endpoint_path_count 1 -unique_paths_to_endpoint] {read_path $path_end}]
foreach path $nominal_paths {
    set endpoint [get_full_name [dict get $path pin]]
    dict set endpoints $endpoint nominal [expr {[dict get $path capture] - [launch_arrival $path]}]
}
set register_mean [dict create FF [mean_clock_arrival clk FF] SS [mean_clock_arrival clk SS]]

proc median {values} {
    set values [lsort -real $values]
    set count [llength $values]
    if {!$count} {
        return -
    }
    return [format %.1f [expr {($count % 2) ? [lindex $values [expr {$count / 2}]] \
        : ([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}]]
}
proc low {values} {
    return [expr {[llength $values] ? [format %.1f [tcl::mathfunc::min {*}$values]] : "-"}]
}
proc high {values} {
    return [expr {[llength $values] ? [format %.1f [tcl::mathfunc::max {*}$values]] : "-"}]
}

# figures by class
set figures {}
dict for {name endpoint} $owner {
    set class [expr {$endpoint eq "" ? "no endpoint" : [dict get $endpoints $endpoint class]}]
    dict lappend figures $class,buffers $name
    dict lappend figures $class,[dict get $place $name] $name
}
dict for {endpoint data} $endpoints {
    set class [dict get $data class]
    dict lappend figures $class,endpoints $endpoint
    dict lappend figures $class,slack [dict get $data slack]
    dict lappend figures $class,without [expr {[dict get $data slack] - [dict get $data added]}]
    dict lappend figures $class,skew [dict get $data skew]
    foreach key {nominal setup setup_without} {
        if {[dict exists $data $key]} {
            dict lappend figures $class,$key [dict get $data $key]
        }
    }
}
proc figure {class key} {
    return [expr {[dict exists $::figures $class,$key] ? [dict get $::figures $class,$key] : {}}]
}

set out [open $::env(OUT) w]
puts $out [format "# hold buffers of %s, parasitics %s" $::env(ODB) \
    [expr {$::env(SPEF) eq "" ? "estimated from placement" : "from $::env(SPEF)"}]]
puts $out [format "# %d buffers in %d chains, %d port registers, register clock mean %.1f ps at FF and %.1f ps at SS" \
    [llength $buffers] $heads [dict size $port_registers] [dict get $register_mean FF] [dict get $register_mean SS]]
if {[llength $partitions]} {
    puts $out [format "# a partition output is launched %.1f ps after its clk pin at FF (its view's clock tree path)" \
        $partition_latency]
}
puts $out "# A buffer counts with the endpoint of the worst hold path at FF that it is on. w/o < 0 counts the"
puts $out "# endpoints that miss hold without their buffers (estimate below). The SRAM channels are within"
puts $out "# 20 um of an SRAM, and the column lies between the west and east partitions."
puts $out ""
puts $out [format "%-17s %7s %9s %7s %8s %12s %7s %7s %7s" class buffers endpoints "per end" "w/o < 0" {*}$places]
set total 0
foreach class $classes {
    set count [llength [figure $class buffers]]
    set ends [llength [figure $class endpoints]]
    incr total $count
    puts $out [format "%-17s %7d %9d %7s %8d %12d %7d %7d %7d" $class $count $ends \
        [expr {$ends ? [format %.1f [expr {double($count) / $ends}]] : "-"}] \
        [llength [lmap value [figure $class without] {if {$value >= 0} continue; set value}]] \
        {*}[lmap where $places {llength [figure $class $where]}]]
}
puts $out [format "%-17s %7d" total $total]

puts $out ""
puts $out "# ps, at the endpoints above: hold at FF as built (worst), and without the buffers (now less their"
puts $out "# delay on the path; median, worst); capture less launch clock at FF as the hold check sees it (late"
puts $out "# capture, early launch; median) and without derates (median, least, most); setup at SS as built"
puts $out "# and without the buffers (worst)"
puts $out [format "%-17s %7s %7s %7s %7s %7s %7s %7s %7s %7s" class hold "w/o" "w/o" timed skew skew skew setup \
    "setup"]
puts $out [format "%-17s %7s %7s %7s %7s %7s %7s %7s %7s %7s" "" worst median worst median median least most worst \
    "w/o"]
foreach class $classes {
    if {![llength [figure $class endpoints]]} {
        continue
    }
    puts $out [format "%-17s %7s %7s %7s %7s %7s %7s %7s %7s %7s" $class \
        [low [figure $class slack]] [median [figure $class without]] [low [figure $class without]] \
        [median [figure $class skew]] [median [figure $class nominal]] [low [figure $class nominal]] \
        [high [figure $class nominal]] [low [figure $class setup]] [low [figure $class setup_without]]]
}

puts $out ""
puts $out "# SRAMs (ps): buffers on their inputs' paths (a shared write-data trunk counts with the SRAM of the worst"
puts $out "# path), clock pin without derates at FF and SS, its offset from the register mean and from the median"
puts $out "# launch at FF, inputs' hold at FF without the buffers, inputs' setup at SS as built and without the"
puts $out "# buffers, read paths' hold at FF and setup at SS (all worst)"
puts $out [format "%-30s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s" sram buffers "clk FF" "clk SS" "-mean" \
    "-launch" "hold" "setup" "setup" "rd hold" "rd set"]
puts $out [format "%-30s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s" "" "" "" "" FF FF "w/o" "" "w/o" FF SS]
foreach sram $srams {
    set name [$sram getName]
    set clock_pin [get_pins $name/clk]
    set clock_ff [get_property $clock_pin arrival_min_rise]
    set offsets {}
    set without {}
    set setups {}
    set setups_without {}
    set count 0
    dict for {endpoint data} $endpoints {
        if {[string first $name/ $endpoint] != 0} {
            continue
        }
        incr count [dict get $data count]
        if {[dict exists $data nominal]} {
            lappend offsets [dict get $data nominal]
        }
        lappend without [expr {[dict get $data slack] - [dict get $data added]}]
        if {[dict exists $data setup]} {
            lappend setups [dict get $data setup]
            lappend setups_without [dict get $data setup_without]
        }
    }
    puts $out [format "%-30s %7d %7.1f %7.1f %7.1f %7s %7s %7s %7s %7s %7s" $name $count $clock_ff \
        [get_property $clock_pin arrival_max_rise] [expr {$clock_ff - [dict get $register_mean FF]}] \
        [median $offsets] [low $without] [low $setups] [low $setups_without] \
        [dict get $read_slack $name FF] [dict get $read_slack $name SS]]
}

puts $out ""
puts $out "# endpoints with the most buffers: buffers, hold as built, without, timed skew, class, endpoint, start"
set ranked [lsort -integer -decreasing -index 1 [lmap {endpoint data} $endpoints {list $endpoint [dict get $data count]}]]
foreach entry [lrange $ranked 0 19] {
    set data [dict get $endpoints [lindex $entry 0]]
    puts $out [format "%3d %7.1f %7.1f %7.1f  %-16s %s  from %s" [dict get $data count] [dict get $data slack] \
        [expr {[dict get $data slack] - [dict get $data added]}] [dict get $data skew] [dict get $data class] \
        [lindex $entry 0] [dict get $data start]]
}
close $out
