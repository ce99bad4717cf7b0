# CLOCK TRUNK
# The core clock leaves the controller's mux at the southwest corner. A tree built from there put its root
# at the sinks' centre, reached it over a weak mux driving 1,900 um, and wandered on to the lane pins
# (5.4 ns at the slow corner, run 4). The trunk is a chain of strong buffers up the west column and along
# the spine to the middle of the channel, where the four lane pin fields meet; the tree is built below it.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $clock_trunk_buffer]
set lane [[ord::get_db] findMaster $lane_master]
set lane_width [ord::dbu_to_microns [$lane getWidth]]
set die [$block getDieArea]

# CLOCK GATES
# Placement leaves a gate beside its enable logic, and the tree builder roots the gated branch at the
# centre of its registers. In run 17 the TFCI store's entry gates, the weakest gate cell of the kit,
# drove up to 590 um to that root. Global route then buffered those wires, and the branches came up to
# 0.53 ns earlier than the tree had balanced them. Each gate moves to the centre of the registers that it
# clocks, and its enable takes the long wire instead.
set moved_gates 0
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_slgcp} [[$inst getMaster] getName]]} continue
    set anchored 0
    foreach {pattern x y} $anchored_cells {
        if {[string match $pattern [$inst getName]]} {
            set anchored 1
        }
    }
    if {$anchored} continue
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    if {$count == 0} continue
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    incr moved_gates
}
puts "clock_trunk: $moved_gates clock gates moved to their registers"

set trunk_x [expr {$west_column / 2}]
set trunk_y [expr {[ord::dbu_to_microns [$die yMax]] / 2}]
set trunk_end [expr {$west_column + $lane_width + $lane_channel / 2}]

set source [$block findInst u_clock_controller.u_mux.u_cell]
set net [[$source findITerm X] getNet]
lassign [$source getLocation] source_x source_y
set source_y [ord::dbu_to_microns $source_y]

# Stops along the trunk, the first beside the mux, whose weak output would otherwise drive the first
# leg, the last at the trunk's end, and the rest evenly spaced along the path up the west column and
# east along the spine, no further apart than clock_trunk_stop_spacing um.
set rise [expr {$trunk_y - $source_y}]
set length [expr {$rise + $trunk_end - $trunk_x}]
set legs [expr {int(ceil($length / $clock_trunk_stop_spacing))}]
set stops {}
for {set leg 0} {$leg <= $legs} {incr leg} {
    set distance [expr {$length * $leg / $legs}]
    if {$distance <= $rise} {
        lappend stops $trunk_x [expr {$source_y + $distance}]
    } else {
        lappend stops [expr {$trunk_x + $distance - $rise}] $trunk_y
    }
}

# Each stop takes every load of the net so far, so the last buffer drives what the mux drove.
set index 0
set trunk_buffers {}
foreach {x y} $stops {
    set buffer [odb::dbInst_create $block $buffer_master clock_trunk_$index]
    $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $buffer setPlacementStatus PLACED
    set next [odb::dbNet_create $block clock_trunk_net_$index]
    $next setSigType CLOCK
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        $iterm disconnect
        $iterm connect $next
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $next
    set net $next
    lappend trunk_buffers $buffer
    incr index
}

# LANE PINS
# A lane's clock pin leads its registers by the lane's own insertion, which the tree builder does not
# credit: on the top's tree the lane pins were padded to the top's registers, and on a branch of their
# own the balancer padded that branch and the trunk in turn (run 4). The lane pins are therefore taken
# off before the tree is built and joined to the trunk after it (flow/drm_top/clock_lanes.tcl).
set ::lane_clock_pins {}
foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $lane_master} {
        lappend ::lane_clock_pins $iterm
        $iterm disconnect
    }
}
set lane_tap [lindex $trunk_buffers end-$clock_lane_tap]
set ::trunk_last_input [[$lane_tap findITerm A] getNet]
set ::trunk_last_buffer [lindex $trunk_buffers end]

# SPINE TAPS
# The top's sinks lie along a spine 4,200 um long and 290 um high. The tree builder's H-tree reached a
# register 350 um from its root over 1,000 um of detour (1.9 ns), and a buffered spine line cost three
# buffer stages a stop once the tree builder had treed each of its nets. So a tap buffer stands every
# clock_tap_spacing um along the spine, each takes the sinks within half a spacing of it, and the tree
# builder joins the taps to the trunk's end by a binary tree over a line of even points, which reaches
# every tap at the same depth. The trees below the taps are built and balanced as usual.
set sinks {}
foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
        lappend sinks $iterm
    }
}
set half [expr {$clock_tap_spacing / 2}]
set tap_positions {}
set first [expr {$trunk_end - $clock_tap_spacing * floor(($trunk_end - $half) / $clock_tap_spacing)}]
for {set x $first} {$x < [ord::dbu_to_microns [$die xMax]] - $half} {set x [expr {$x + $clock_tap_spacing}]} {
    lappend tap_positions $x
}

set taps [dict create]
set tap_index 0
foreach x $tap_positions {
    set tap [odb::dbInst_create $block $buffer_master clock_tap_$tap_index]
    $tap setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu [expr {$trunk_y + 3.78}]]
    $tap setPlacementStatus PLACED
    set tap_net [odb::dbNet_create $block clock_tap_net_$tap_index]
    $tap_net setSigType CLOCK
    [$tap findITerm X] connect $tap_net
    dict set taps $x [list $tap $tap_net]
    incr tap_index
}

# Each sink moves to the tap nearest it along the spine.
foreach iterm $sinks {
    set inst [$iterm getInst]
    set x [ord::dbu_to_microns [lindex [$inst getLocation] 0]]
    set nearest [lindex $tap_positions 0]
    foreach position $tap_positions {
        if {abs($position - $x) < abs($nearest - $x)} {
            set nearest $position
        }
    }
    $iterm disconnect
    $iterm connect [lindex [dict get $taps $nearest] 1]
}
foreach x $tap_positions {
    [[lindex [dict get $taps $x] 0] findITerm A] connect $net
}
puts "clock_trunk: [llength $sinks] sinks on [llength $tap_positions] spine taps"

puts "clock_trunk: [llength $::lane_clock_pins] lane clock pins held apart"
puts "clock_trunk: $index buffers from ([format %.1f [ord::dbu_to_microns $source_x]], [format %.1f $source_y]) to ([format %.1f $trunk_end], [format %.1f $trunk_y])"
global_connect
detailed_placement -max_displacement $legal_displacement
