# Top placement: global placement, repair, legal placement, SS timing and a global route
set results $::env(RESULTS)
set_thread_count 4
source flow/scripts/libraries.tcl
source flow/scripts/constraints.tcl
read_liberty $::env(PARTITION_LIB)
read_db $results/3_pdn.odb
read_constraints $::env(SDC_FILES)

# The flow leaves scan_en free, so that repair buffers it and times the shift paths too.
unset_case_analysis [get_ports scan_en]

# scan flops
# Each DFFHQN becomes the SDFH of its drive, as in the partition. Its enable joins scan_en,
# and its scan input takes its own QN until the chains are stitched.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [dict get $nets QN]
    incr swapped
}
utl::info FLW 30 "$swapped flops swapped to scan flops"
global_connect

if {![check_setup -verbose]} {
    utl::error FLW 31 "check_setup found unconstrained or unclocked logic"
}

# wire estimates, with the clock on M5
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

# timing-driven global placement
# The placer would fill the LLR buffers' pin channels with logic. A blockage at half
# density keeps room there for the read registers and the five hold buffers per SRAM input
# that come later. It reaches 8 um out from each SRAM, so that the two in a shared
# channel do not overlap and add up to a full blockage. The detailed placer takes such a
# blockage as a full one, so it goes once the cells are spread.
set_dont_use $dont_use_cells
set channel_blockages {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
        continue
    }
    set box [$inst getBBox]
    set reach [expr {round(8.0 * [$block getDbUnitsPerMicron])}]
    if {[$inst getOrient] in {MY R180}} {
        set x0 [$box xMax]
        set x1 [expr {[$box xMax] + $reach}]
    } else {
        set x0 [expr {[$box xMin] - $reach}]
        set x1 [$box xMin]
    }
    set blockage [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
    $blockage setMaxDensity 50.0
    lappend channel_blockages $blockage
}
remove_buffers
buffer_ports

# port registers at their edge
# Every input is registered at the die edge and every output leaves a flop there. The
# register of each west and east port and its port buffer are fixed next to the pin for
# global placement, which then builds the rest around them, and are freed again for the
# detailed placer to legalize.
proc port_cells {port} {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set found {}
    set net [$bterm getNet]
    for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            lappend found $inst
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                foreach other [$inst getITerms] {
                    if {[$other getSigType] eq "SIGNAL" && [$other isInputSignal] != [$iterm isInputSignal]} {
                        set next [$other getNet]
                    }
                }
            }
        }
        set net $next
    }
    return $found
}

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set held {}
foreach port [get_ports {smp_* coef_* llr_* ext_*}] {
    set bterm [$block findBTerm [get_full_name $port]]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set west [expr {[$pin_box xMin] < [$core xMin]}]
    set y [expr {([$pin_box yMin] / $row_height) * $row_height}]
    set x [expr {$west ? [$core xMin] + round(1.0 * $dbu) : [$core xMax] - round(1.0 * $dbu)}]
    foreach inst [port_cells $port] {
        set width [[$inst getMaster] getWidth]
        if {!$west} {
            set x [expr {$x - $width}]
        }
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend held $inst
        if {$west} {
            set x [expr {$x + $width}]
        }
    }
}
utl::info FLW 33 "[llength $held] port registers and buffers held beside their pins"

global_placement -timing_driven -density 0.6 -pad_left 1 -pad_right 1
foreach blockage $channel_blockages {
    odb::dbBlockage_destroy $blockage
}
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# repair and legal placement
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp -setup_margin 10
detailed_placement
# No optimize_mirroring here: it takes its candidate cells in the order of a hash of their
# addresses in memory, so two runs of one database mirrored 20,956 and 20,957 cells of the
# partition (run r19) and the layouts parted from there. The later legalizations reset most
# of its flips in any case.
check_placement -verbose
estimate_parasitics -placement

# reports at SS, in functional mode
set_case_analysis 0 [get_ports scan_en]
set reports $results/reports
file mkdir $reports
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -unique_paths_to_endpoint \
    -fields {slew cap fanout input_pins} -digits 1 > $reports/4_place_setup.rpt
report_checks -path_delay max -group_path_count 2000 -endpoint_path_count 1 -format end > $reports/4_place_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.rpt

write_db $results/4_place.odb
write_def $results/4_place.def

# routability
# A global route of the whole top, the column ends included, must leave no overflow.
# Without -allow_congestion the router stops with an error on any, and writes where.
global_route -verbose -congestion_report_file $reports/4_place_congestion.rpt
utl::info FLW 32 "global route of the top without overflow"
