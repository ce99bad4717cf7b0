source flow/common.tcl

# The chains are rewired without constraints loaded, since timing updates on every connection are slow.
read_db $build/5_global_place.odb
set block [ord::get_db_block]
set db [ord::get_db]

# NETLIST QUERIES
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The clock branch of a register is the net where its clock leaves a port, a clock gate or a mux,
# found by walking up through buffers and inverters.
proc clock_branch {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return [$net getName]
        }
        set source [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv)_} [[$source getMaster] getName]]} {
            return [$net getName]
        }
        set net [[$source findITerm A] getNet]
    }
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SCAN REGISTERS
set registers {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCE] ne "NULL" && [$inst findITerm SCD] ne "NULL"} {
        lappend registers $inst
    }
}
puts "scan_stitch: [llength $registers] scan registers"

# SYNCHRONIZER PAIRS
# A first stage must feed its second stage and nothing else, so the pair is kept together
# and the second stage follows it in the chain.
set second_stage [dict create]
foreach inst $registers {
    if {![string match *stage1* [$inst getName]]} continue
    set loads {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 1 && [[lindex $loads 0] getMTerm] ne "NULL" && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
        dict set second_stage [$inst getName] [[lindex $loads 0] getInst]
    }
}
set followers {}
dict for {name inst} $second_stage {
    lappend followers [$inst getName]
}

# BRANCH GROUPS
set groups [dict create]
foreach inst $registers {
    if {[$inst getName] in $followers} continue
    dict lappend groups [clock_branch $inst] $inst
}

# PLACEMENT ORDER
# Registers of one branch are taken row band by row band, west to east and back, so that each
# link of the chain stays short; branches follow each other by their centre, south to north.
set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
proc snake_order {members} {
    set keyed {}
    foreach inst $members {
        lassign [center $inst] x y
        set row [expr {$y / $::band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

set ranked {}
dict for {branch members} $groups {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
        lassign [center $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $members]
    lappend ranked [list [expr {$sum_y / $count / $band}] [expr {$sum_x / $count}] $branch]
}
set order {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $ranked]] {
    set branch [lindex $entry 2]
    foreach inst [snake_order [dict get $groups $branch]] {
        lappend order $inst
        if {[dict exists $second_stage [$inst getName]]} {
            lappend order [dict get $second_stage [$inst getName]]
        }
    }
}

# CHAIN SPLIT
# Chains differ by one register at most; a cut never falls between the two stages of a synchronizer.
set total [llength $order]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set end [expr {($chain + 1) * $total / $scan_chains}]
    if {$end < $total && [dict exists $second_stage [[lindex $order [expr {$end - 1}]] getName]]} {
        incr end
    }
    lappend chains [lrange $order $start [expr {$end - 1}]]
    set start $end
}

# CHAIN TAILS
# Each chain ends on the free register nearest its scan_out pin, so that the port's path leaves from
# beside the pin. Cut in placement order, the lane's chains ended up to 2 mm from their pins, and the
# top's scan ports, timed against the core clock outside shift, missed by up to 1.3 ns (run 25).
set taken {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set pin_box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set tail ""
    foreach inst $order {
        set name [$inst getName]
        if {[dict exists $second_stage $name] || $name in $followers || $name in $taken} continue
        lassign [center $inst] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$tail eq "" || $distance < $nearest} {
            set tail $inst
            set nearest $distance
        }
    }
    lappend taken [$tail getName]
    set chains [lmap members $chains {lsearch -all -inline -not -exact $members $tail}]
    lset chains $chain [concat [lindex $chains $chain] [list $tail]]
}

# STITCHING
set scan_enable [[$block findBTerm scan_en] getNet]
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set buffer_master [$db findMaster sg13g2_buf_2]
set lockups 0
set record [open $build/scan_chains.txt w]

proc new_net {name} {
    return [odb::dbNet_create [ord::get_db_block] $name]
}

proc new_instance {master name near} {
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    lassign [center $near] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc scan_output {inst} {
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
        $q connect [new_net "[$inst getName]_scan_q"]
    }
    return [$q getNet]
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lindex $chains $chain]
    set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set previous ""
    set previous_branch ""
    set link $in_net
    foreach inst $members {
        set branch [clock_branch $inst]

        # Lockup latch
        # A chain that passes to another clock branch gets a latch that is open while the
        # launching clock is low, so the next branch's skew can't race the shifted bit.
        if {$previous ne "" && $branch ne $previous_branch} {
            set name "scan_lockup_${chain}_$lockups"
            set latch [new_instance $latch_master $name $previous]
            set tie [new_instance $tie_master "${name}_tie" $previous]
            set tie_net [new_net "${name}_reset_n"]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm D] connect $link
            [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            set link [new_net "${name}_q"]
            [$latch findITerm Q] connect $link
            puts $record "lockup $chain $name [$previous getName] [$inst getName]"
            incr lockups
        }

        [$inst findITerm SCD] connect $link
        [$inst findITerm SCE] connect $scan_enable
        set link [scan_output $inst]
        set previous $inst
        set previous_branch $branch
    }

    # Chain output
    # A placeholder driver that serves scan_out alone is removed; a net that the port shares with
    # other loads, such as a tie, is left to them and the port gets a net of its own.
    set out_net [$out_port getNet]
    set loads 0
    foreach iterm [$out_net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    set old_driver [driver_of $out_net]
    set placeholder [expr {$old_driver ne "" && [regexp {^sg13g2_(tie|buf)} [[[$old_driver getInst] getMaster] getName]]}]
    if {$loads == 0 && [llength [$out_net getBTerms]] == 1 && $placeholder} {
        odb::dbInst_destroy [$old_driver getInst]
    } else {
        $out_port disconnect
        set out_net [new_net "scan_out_$chain"]
        $out_port connect $out_net
    }
    set buffer [new_instance $buffer_master "scan_out_buffer_$chain" $previous]
    [$buffer findITerm A] connect $link
    [$buffer findITerm X] connect $out_net
    puts $record "chain $chain length [llength $members] first [[lindex $members 0] getName] last [$previous getName]"
}
close $record

puts "scan_stitch: $scan_chains chains, lengths [lmap members $chains {llength $members}], $lockups lockup latches"
write_db $build/6_scan_stitch.odb
