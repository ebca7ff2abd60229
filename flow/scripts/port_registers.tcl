# Port registers held at their pins.
#
# A port register is a flop whose D is driven by an input port, or whose output drives an output
# port, directly or through the one buffer that buffer_ports puts there. Timing-driven placement
# weighs such a register's one wire to its pin against its fan-out inside, and may pull it far
# from the pin: a clean rebuild (run r13) put the smp_data[10] register 195 um from its pin, where
# the port's input buffer then drove the whole distance alone and broke the slew limit.
#
# place_port_registers moves every port register that lies more than a given distance from its
# pin to the pin, inset into the core, after global placement and before repair and legalization,
# and with it the port buffer between them. Moved alone, the registers left their buffers where
# the placer had drawn them, up to 94 um away, so that the pin's wire ran out to the buffer and back
# (run r14). The legalizer then finds each a free site nearby, and repair buffers the fan-out side.

namespace eval port_registers {
    proc is_flop {inst} {
        return [regexp {^(SDFH|DFFH|DFFL|ASYNC_DFF)} [[$inst getMaster] getName]]
    }

    # The instance behind one buffer, or the instance itself when it is no buffer.
    proc is_buffer {inst} {
        return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
    }

    # Flops whose D pin the port's net reaches, through at most one buffer, and that buffer.
    proc input_registers {net} {
        set found {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
                lappend found $inst
            } elseif {[is_buffer $inst]} {
                set out [[$inst findITerm Y] getNet]
                if {$out eq "NULL"} continue
                set behind {}
                foreach load [$out getITerms] {
                    if {[$load isInputSignal] && [is_flop [$load getInst]] && [[$load getMTerm] getName] eq "D"} {
                        lappend behind [$load getInst]
                    }
                }
                if {[llength $behind]} {
                    lappend found {*}$behind $inst
                }
            }
        }
        return $found
    }

    # The flop that drives the port's net, through at most one buffer, and that buffer.
    proc output_registers {net} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_flop $inst]} {
                return [list $inst]
            }
            if {[is_buffer $inst]} {
                set in [[$inst findITerm A] getNet]
                if {$in eq "NULL"} continue
                foreach driver [$in getITerms] {
                    if {[$driver isOutputSignal] && [is_flop [$driver getInst]]} {
                        return [list [$driver getInst] $inst]
                    }
                }
            }
        }
        return {}
    }
}

# Moves the port registers of every signal port outside skip (bus names without their index), and
# their port buffers, that lie more than limit_um from their pin. Returns the number of cells moved; logs the count and the
# farthest distance before the move.
proc place_port_registers {limit_um inset_um skip} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set inset [expr {round($inset_um * $unit)}]
    set limit [expr {$limit_um * $unit}]
    set registers 0
    set moved 0
    set farthest 0.0
    set farthest_name ""
    foreach bterm [$block getBTerms] {
        regsub {\[\d+\]$} [$bterm getName] "" base
        if {[$bterm getSigType] ne "SIGNAL" || $base in $skip} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        if {[$bterm getIoType] eq "INPUT"} {
            set cells [port_registers::input_registers $net]
        } else {
            set cells [port_registers::output_registers $net]
        }
        set box [$bterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach inst $cells {
            if {[port_registers::is_flop $inst]} {
                incr registers
            }
            set master [$inst getMaster]
            set width [$master getWidth]
            set height [$master getHeight]
            lassign [$inst getLocation] x y
            set distance [expr {(abs($x + $width / 2 - $pin_x) + abs($y + $height / 2 - $pin_y)) / double($unit)}]
            if {$distance > $farthest} {
                set farthest $distance
                set farthest_name "[$inst getName] ([$bterm getName])"
            }
            if {$distance * $unit <= $limit} continue
            set new_x [expr {min(max($pin_x - $width / 2, [$core xMin] + $inset), [$core xMax] - $inset - $width)}]
            set new_y [expr {min(max($pin_y - $height / 2, [$core yMin] + $inset), [$core yMax] - $inset - $height)}]
            $inst setLocation $new_x $new_y
            incr moved
        }
    }
    if {$registers == 0} {
        utl::error FLW 110 "no port registers found behind the signal ports"
    }
    utl::info FLW 111 [format "%d port registers; %d cells, registers and port buffers, moved to their pins; the farthest lay %.1f um from its pin: %s" \
        $registers $moved $farthest $farthest_name]
    return $moved
}
