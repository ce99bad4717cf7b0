# CLOCK PINS FAR FROM THEIR DRIVER
# The tree builder left a few registers on an upper tree net, hundreds of um from its driver, and sign-off
# read 177 ps of slew at their clock pins (150 allowed). Each such pin gets a clock buffer of its own
# beside it. The buffer hangs on its old driver's input, so the pin keeps its depth in the tree; fed from
# the driver's output, the 138 pins so treated at run 8's global route came up to 0.3 ns after their
# neighbours and set the top's skew. On extracted wires a pin must also have more slew than a limit.
proc buffer_far_clock_pins {prefix master reach_limit {slew_limit 0.0}} {
    set block [ord::get_db_block]
    set count 0
    foreach pin [sta::all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
        if {$slew_limit > 0.0 && [get_property $pin slew_max] <= $slew_limit} continue
        set net [$iterm getNet]
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq "" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} continue
        lassign [[$iterm getInst] getLocation] x y
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set reach [ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
        if {$reach <= $reach_limit} continue
        set name "${prefix}_clock_buffer_$count"
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set local [odb::dbNet_create $block ${name}_net]
        $local setSigType CLOCK
        $iterm disconnect
        $iterm connect $local
        [$buffer findITerm A] connect [[[$driver getInst] findITerm A] getNet]
        [$buffer findITerm X] connect $local
        puts "$prefix: [get_full_name $pin] [format %.0f $reach] um from [[$driver getInst] getName], now on $name"
        incr count
    }
    return $count
}

# SRAM INPUTS
# Sign-off read up to 0.77 ns of slew on SRAM inputs that a weak gate drives (0.60 allowed) where this
# session read a fraction of it, so repair alone left them (run 4). A rule for weak drivers alone was not
# enough, since repair then split a long net and left a drive-1 buffer on one pin (1.37 ns, run 6). Every
# SRAM input that a gate drives therefore gets a buffer of its own beside the pin, and the short net
# behind it is kept out of the repair. A pin buffered so by an earlier stage or round keeps its buffer.
proc buffer_sram_inputs {prefix master} {
    set block [ord::get_db_block]
    set count 0
    set nets {}
    foreach inst [$block getInsts] {
        if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
        set macro_box [$inst getBBox]
        set macro_middle [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            if {[$net getSigType] eq "CLOCK"} continue
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver $other
                }
            }
            if {$driver eq "" || [regexp {^sg13g2_tie} [[[$driver getInst] getMaster] getName]]} continue
            if {[string match *_sram_buffer_* [[$driver getInst] getName]]} continue
            set name "${prefix}_sram_buffer_$count"
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
            set pin_box [$iterm getBBox]
            set step [ord::microns_to_dbu 10.0]
            set y [expr {[$pin_box yMin] > $macro_middle ? [$pin_box yMax] + $step : [$pin_box yMin] - $step}]
            $buffer setLocation [$pin_box xMin] $y
            $buffer setPlacementStatus PLACED
            set local [odb::dbNet_create $block ${name}_net]
            $iterm disconnect
            $iterm connect $local
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $local
            lappend nets ${name}_net
            incr count
        }
    }
    if {[llength $nets]} {
        set_dont_touch [get_nets $nets]
    }
    puts "$prefix: $count SRAM inputs buffered"
    return $count
}

# SRAM OUTPUTS
# An SRAM output may drive at most 64 fF. Two of the top's table outputs run to a multiplexer over 300 um
# away, and sign-off read up to 71.8 fF on them where the ECO's repair left them alone (run 13). Each
# output whose farthest load is beyond reach_limit gets a buffer beside its pin, which then drives the
# long net.
proc buffer_sram_outputs {prefix master reach_limit} {
    set block [ord::get_db_block]
    set count 0
    foreach inst [$block getInsts] {
        if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
        set macro_box [$inst getBBox]
        set macro_middle [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            set pin_box [$iterm getBBox]
            set reach 0
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} continue
                lassign [[$other getInst] getLocation] x y
                set reach [expr {max($reach, abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin]))}]
            }
            if {[ord::dbu_to_microns $reach] <= $reach_limit} continue
            set name "${prefix}_sram_output_buffer_$count"
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
            set step [ord::microns_to_dbu 10.0]
            set y [expr {[$pin_box yMin] > $macro_middle ? [$pin_box yMax] + $step : [$pin_box yMin] - $step}]
            $buffer setLocation [$pin_box xMin] $y
            $buffer setPlacementStatus PLACED
            set local [odb::dbNet_create $block ${name}_net]
            $iterm disconnect
            $iterm connect $local
            [$buffer findITerm A] connect $local
            [$buffer findITerm X] connect $net
            incr count
        }
    }
    puts "$prefix: $count SRAM outputs buffered"
    return $count
}

# INPUT PORTS WITHOUT A BUFFER
# buffer_ports skips the inputs that case analysis holds, so scan_mode drove its twelve cells straight
# from its pin across the die, the route hung 65 antenna diodes on that net, and sign-off read 2.59 ns of
# slew on it (2.51 allowed, run 13). Such an input gets a buffer beside its pin. The diodes go with it,
# because the buffer's drain now ends the long net, and the antenna rounds after the route add any that
# are still needed.
proc buffer_bare_inputs {prefix master} {
    set block [ord::get_db_block]
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
        set net [$bterm getNet]
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2} continue
        set name "${prefix}_port_buffer_$count"
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        set pin_box [$bterm getBBox]
        set die [$block getDieArea]
        set step [ord::microns_to_dbu 5.0]
        set x [expr {min(max([$pin_box xMin], [$die xMin] + $step), [$die xMax] - $step)}]
        set y [expr {min(max([$pin_box yMin], [$die yMin] + $step), [$die yMax] - $step)}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set local [odb::dbNet_create $block ${name}_net]
        set diodes 0
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {[[$load getMaster] getName] eq "sg13g2_antennanp"} {
                odb::dbInst_destroy $load
                incr diodes
                continue
            }
            $iterm disconnect
            $iterm connect $local
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $local
        puts "$prefix: [$bterm getName] now drives $name, [llength [$local getITerms]] pins behind it, $diodes diodes removed"
        incr count
    }
    return $count
}

# LANE EDGES
# The kit's antenna deck, read strictly as the platform notes advise, flagged 576 gates at the lanes' pin
# fields of run 11's top, whose lane abstract had no antenna areas. Every lane input gets a diode beside
# its pin, and every top gate that a lane output drives gets one beside it. With the lane's areas in the
# abstract and these diodes left out, run 19's top routed again has 223 lane inputs and 20 top gates over
# the rule.
proc protect_lane_edges {prefix lane_master} {
    set block [ord::get_db_block]
    set diode [[ord::get_db] findMaster sg13g2_antennanp]
    set offset [ord::microns_to_dbu 4.0]
    set count 0
    foreach lane [instances_of $lane_master] {
        set outline [$lane getBBox]
        foreach iterm [$lane getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set places {}
            if {[$iterm isInputSignal]} {
                set pin [$iterm getBBox]
                if {[$pin yMax] >= [$outline yMax]} {
                    lappend places [list [$pin xMin] [expr {[$outline yMax] + $offset}]]
                } else {
                    lappend places [list [$pin xMin] [expr {[$outline yMin] - 2 * $offset}]]
                }
            } elseif {[$iterm isOutputSignal]} {
                foreach other [$net getITerms] {
                    if {![$other isInputSignal] || [[[$other getInst] getMaster] isBlock]} continue
                    lappend places [[$other getInst] getLocation]
                }
            }
            foreach place $places {
                set cell [odb::dbInst_create $block $diode "${prefix}_lane_diode_$count"]
                $cell setLocation {*}$place
                $cell setPlacementStatus PLACED
                [$cell findITerm A] connect $net
                incr count
            }
        }
    }
    puts "$prefix: $count diodes at the lane edges"
    return $count
}

# LANE INPUT PINS
# In run 21 the top's diode beside lane 1's in_data[41] joined the net only through Metal5, so the kit's
# antenna deck, read strictly, saw the lane's first gate at 212.31 from Metal4 up (200 allowed) although
# check_antennas counted the diode. Each lane input therefore gets a diode of its own beside its pin,
# inside the lane, after the last hold repair, so that the lane's own short wires join it to the gate
# whatever route the top takes. Clock inputs are left alone.
proc protect_input_pins {prefix} {
    set block [ord::get_db_block]
    set diode [[ord::get_db] findMaster sg13g2_antennanp]
    set core [$block getCoreArea]
    set inset [ord::microns_to_dbu 3.0]
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set pin [$bterm getBBox]
        set x [expr {min(max([$pin xMin], [$core xMin] + $inset), [$core xMax] - $inset)}]
        set y [expr {min(max([$pin yMin], [$core yMin] + $inset), [$core yMax] - $inset)}]
        set cell [odb::dbInst_create $block $diode "${prefix}_input_diode_$count"]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $net
        incr count
    }
    puts "$prefix: $count diodes at the input pins"
    return $count
}

# CLOCK FANOUT
# Hung on the driver's input, the far pins' buffers added loads to the net above, and run 10's top had
# 20 clock buffers over the Liberty fanout limit of 8 (18 at worst). On a net over the limit, the two
# nearest far-pin buffers are merged into one at the middle of their registers while the merged buffer
# stays within the limit. A buffer that cannot merge hands its registers to the nearest leaf buffer of
# the same net that has room, which keeps their depth in the tree.
proc far_buffer_sinks {buffer} {
    return [lmap iterm [[[$buffer findITerm X] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set iterm
    }]
}

proc move_sinks {sinks net} {
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
    }
}

proc remove_far_buffer {buffer} {
    set net [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
}

proc place_at_sinks {buffer} {
    set sinks [far_buffer_sinks $buffer]
    set x 0
    set y 0
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
    }
    $buffer setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
    $buffer setPlacementStatus PLACED
}

proc distance {first second} {
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc limit_clock_fanout {prefix limit} {
    set block [ord::get_db_block]
    set merged 0
    set moved 0
    set crowded {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK" && [llength [$net getITerms]] > $limit + 1} {
            lappend crowded $net
        }
    }
    foreach net $crowded {
        set loads [lmap iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set iterm
        }]
        set fanout [llength $loads]
        if {$fanout <= $limit} continue
        set far {}
        set leaves {}
        foreach iterm $loads {
            set inst [$iterm getInst]
            if {[regexp {_clock_buffer_\d+$} [$inst getName]]} {
                lappend far $inst
            } elseif {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
                lappend leaves $inst
            }
        }

        # Merge the nearest pair
        while {$fanout > $limit && [llength $far] > 1} {
            set best ""
            foreach first $far {
                foreach second $far {
                    if {$first eq $second} continue
                    set size [expr {[llength [far_buffer_sinks $first]] + [llength [far_buffer_sinks $second]]}]
                    if {$size > $limit} continue
                    set gap [distance $first $second]
                    if {$best eq "" || $gap < [lindex $best 2]} {
                        set best [list $first $second $gap]
                    }
                }
            }
            if {$best eq ""} break
            lassign $best kept dropped
            move_sinks [far_buffer_sinks $dropped] [[$kept findITerm X] getNet]
            set far [lsearch -all -inline -not -exact $far $dropped]
            remove_far_buffer $dropped
            place_at_sinks $kept
            incr fanout -1
            incr merged
        }

        # Buffers on the same parent net, and the leaf buffers that they drive
        # Run 14's tree left a far buffer on a net of nine, with no second far buffer to merge with and
        # every leaf of the net full. The leaves of the neighbouring branches, at the same depth, take
        # its sinks too.
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        set siblings {}
        if {$driver ne "" && [$driver findITerm A] ne "NULL" && [[$driver findITerm A] getNet] ne "NULL"} {
            foreach iterm [[[$driver findITerm A] getNet] getITerms] {
                set sibling [$iterm getInst]
                if {$sibling eq $driver || [$iterm isOutputSignal]} continue
                if {![regexp {^sg13g2_buf_} [[$sibling getMaster] getName]]} continue
                lappend siblings $sibling
            }
        }
        foreach sibling $siblings {
            foreach iterm [far_buffer_sinks $sibling] {
                set cousin [$iterm getInst]
                if {[regexp {^sg13g2_buf_} [[$cousin getMaster] getName]] && ![regexp {_clock_buffer_\d+$} [$cousin getName]]} {
                    lappend leaves $cousin
                }
            }
        }

        # Hand over to a leaf
        while {$fanout > $limit && [llength $far] > 0} {
            set buffer [lindex $far 0]
            set far [lrange $far 1 end]
            set sinks [far_buffer_sinks $buffer]
            set best ""
            foreach leaf $leaves {
                set room [expr {$limit - [llength [far_buffer_sinks $leaf]]}]
                if {$room < [llength $sinks]} continue
                set gap [distance $leaf $buffer]
                if {$best eq "" || $gap < [lindex $best 1]} {
                    set best [list $leaf $gap]
                }
            }
            if {$best eq ""} continue
            move_sinks $sinks [[[lindex $best 0] findITerm X] getNet]
            remove_far_buffer $buffer
            incr fanout -1
            incr moved
        }
        # Hand over to a sibling
        # A load moves to the nearest buffer with room on the same parent net, at the same depth.
        while {$fanout > $limit} {
            set best ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                foreach sibling $siblings {
                    if {[llength [far_buffer_sinks $sibling]] >= $limit} continue
                    set gap [distance [$iterm getInst] $sibling]
                    if {$best eq "" || $gap < [lindex $best 2]} {
                        set best [list $iterm $sibling $gap]
                    }
                }
            }
            if {$best eq ""} break
            lassign $best iterm sibling
            move_sinks [list $iterm] [[$sibling findITerm X] getNet]
            puts "$prefix: [[$iterm getInst] getName] moved from [$net getName] to [[[$sibling findITerm X] getNet] getName]"
            incr fanout -1
            incr moved
        }
        if {$fanout > $limit} {
            puts "$prefix: [$net getName] keeps a fanout of $fanout"
        }
    }
    puts "$prefix: $merged far clock buffers merged, $moved handed to a leaf or sibling buffer"
}

# WEAK DRIVERS ON LONG NETS
# With extracted wires the repair cannot rebuffer a net (RSZ-0075), and a cell with no larger size, such
# as sg13g2_nand3_1, stays on its wire. Run 14's second ECO round ended at -0.150 ns behind three such
# nets in the symbol input's credit path, one of 91 fF with 1.27 ns of slew. A net whose driver's slew and
# setup slack are both past their limits gets a strong buffer beside its driver, which then drives only
# that buffer's input.
proc buffer_weak_drivers {prefix master slew_limit slack_limit} {
    set block [ord::get_db_block]
    set weak {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} continue
        set pin [get_pins [$driver getName]]
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $slew_limit} continue
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack >= $slack_limit} continue
        lappend weak [list $net $driver $slew $slack]
    }

    set count 0
    foreach entry $weak {
        lassign $entry net driver slew slack
        set name "${prefix}_weak_driver_buffer_$count"
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        lassign [[$driver getInst] getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set local [odb::dbNet_create $block ${name}_net]
        $driver disconnect
        $driver connect $local
        [$buffer findITerm A] connect $local
        [$buffer findITerm X] connect $net
        puts [format "%s: %s drives %s (slew %.3f ns, slack %.3f ns)" $prefix [$driver getName] $name $slew $slack]
        incr count
    }
    puts "$prefix: $count weak drivers buffered"
    return $count
}
