# CLOCK FANOUT
# The tree builder drove up to 32 cluster buffers from one root on a few small nets (run 7), over the kit's
# fanout limit of 8. Such a net's loads are split by position into groups of at most eight, each behind a
# buffer of the root's own size, so the whole branch gains one stage alike.
set block [ord::get_db_block]
set split_index 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend loads [list $iterm {*}[[$iterm getInst] getLocation]]
        }
    }
    if {$driver eq "" || [llength $loads] <= 8} continue
    set groups [expr {([llength $loads] + 7) / 8}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    set loads [lsort -integer -index 1 $loads]
    set master [[$driver getInst] getMaster]
    for {set start 0} {$start < [llength $loads]} {incr start $size} {
        set group [lrange $loads $start [expr {$start + $size - 1}]]
        set sum_x 0
        set sum_y 0
        foreach load $group {
            incr sum_x [lindex $load 1]
            incr sum_y [lindex $load 2]
        }
        set name clock_split_$split_index
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        set group_net [odb::dbNet_create $block ${name}_net]
        $group_net setSigType CLOCK
        foreach load $group {
            [lindex $load 0] disconnect
            [lindex $load 0] connect $group_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $group_net
        incr split_index
    }
    puts "clock_lanes: [$net getName] split into $groups groups"
}
global_connect

# LANE BRANCH
# The lane pins hang on the trunk ahead of its last buffers, through a driver of their own beside the
# pin fields, and each pin has a buffer of its own on the spine beside it. With one driver on the four
# pins and their wires, the pins saw 0.46 to 0.58 ns of slew, which the lanes' timing views leave out
# (run 17).
set trunk_master [[ord::get_db] findMaster $clock_trunk_buffer]
set lane_driver [odb::dbInst_create $block $trunk_master clock_lane_driver]
lassign [$::trunk_last_buffer getLocation] x y
$lane_driver setLocation $x [expr {$y + [ord::microns_to_dbu 7.56]}]
$lane_driver setPlacementStatus PLACED
set lane_net [odb::dbNet_create $block clock_lane_net]
$lane_net setSigType CLOCK
[$lane_driver findITerm A] connect $::trunk_last_input
[$lane_driver findITerm X] connect $lane_net
set die_area [$block getDieArea]
set die_middle [expr {([$die_area yMin] + [$die_area yMax]) / 2}]
set spine_step [ord::microns_to_dbu 5.0]
foreach iterm $::lane_clock_pins {
    set lane_name [[$iterm getInst] getName]
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set pin_y [expr {$pin_y < $die_middle ? $pin_y + $spine_step : $pin_y - $spine_step}]
    set pin_buffer [odb::dbInst_create $block $trunk_master clock_pin_$lane_name]
    $pin_buffer setLocation $pin_x $pin_y
    $pin_buffer setPlacementStatus PLACED
    set pin_net [odb::dbNet_create $block clock_pin_net_$lane_name]
    $pin_net setSigType CLOCK
    [$pin_buffer findITerm A] connect $lane_net
    [$pin_buffer findITerm X] connect $pin_net
    $iterm connect $pin_net
}
global_connect

# LANE BALANCE
# A lane's registers follow its clock pin by the lane's own insertion, so the lane pins must lead the
# top's registers by that much. Delay buffers go in ahead of the lane driver until they do. Arrivals
# are the late ones at the slow corner.
proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

set top_registers {}
foreach pin [sta::all_registers -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    set clocks [lmap clock [get_property $pin clocks] {get_property $clock full_name}]
    if {$cell ne $lane_master && $clocks eq "clk"} {
        lappend top_registers $pin
    }
}
set lane_pins [get_pins u_lane*/clk]

# The lane's insertion is the mean of the shortest and longest clock paths in its slow timing view.
set view [open $lane_views/drm_lane_slow.lib]
set paths [dict create]
set kind ""
foreach line [split [read $view] "\n"] {
    if {[regexp {timing_type : (min|max)_clock_tree_path} $line -> found]} {
        set kind $found
    } elseif {$kind ne "" && [regexp {values\("([0-9.]+)"\)} $line -> value]} {
        dict set paths $kind $value
        set kind ""
    }
}
close $view
set lane_clock_insertion [expr {([dict get $paths min] + [dict get $paths max]) / 2}]
estimate_parasitics -placement
set target [expr {[mean_arrival $top_registers] - $lane_clock_insertion}]
set delay_master [[ord::get_db] findMaster $lane_delay_buffer]
set stages 0
while {[mean_arrival $lane_pins] < $target - $lane_balance_step / 2 && $stages < 40} {
    set input_net [[$lane_driver findITerm A] getNet]
    set stage [odb::dbInst_create $block $delay_master clock_lane_delay_$stages]
    $stage setLocation $x [expr {$y + [ord::microns_to_dbu [expr {11.34 + 3.78 * ($stages % 8)}]]}]
    $stage setPlacementStatus PLACED
    set stage_net [odb::dbNet_create $block clock_lane_delay_net_$stages]
    $stage_net setSigType CLOCK
    [$lane_driver findITerm A] disconnect
    [$stage findITerm A] connect $input_net
    [$stage findITerm X] connect $stage_net
    [$lane_driver findITerm A] connect $stage_net
    global_connect
    estimate_parasitics -placement
    incr stages
}
puts "clock_lanes: [llength $::lane_clock_pins] lane clock pins on [$lane_driver getName] behind $stages delay buffers"
puts "clock_lanes: top registers [format %.3f [mean_arrival $top_registers]] ns, lane pins [format %.3f [mean_arrival $lane_pins]] ns, target [format %.3f $target] ns"

# RING STATION BALANCE
# In shift both the core and the ring station run on scan_clk, and every shift port is timed at the core's
# mean arrival, but the station's tree is a short one beside the ring mux. Its registers came 3.3 ns early,
# which broke the port skew of scan_clk and the hold of the ring outputs (run 7). Delay cells go in behind
# the ring mux until the station's registers arrive with the top's core registers. The functional ring
# ports take the same latency, which their budget of 16 ns of 40 absorbs.
set ring_mux [$block findInst u_ring_clock.u_cell]
set ring_registers {}
foreach pin [sta::all_registers -clock_pins] {
    set clocks [lmap clock [get_property $pin clocks] {get_property $clock full_name}]
    if {$clocks eq "ring_clk"} {
        lappend ring_registers $pin
    }
}
set ring_delay_master [[ord::get_db] findMaster $ring_delay_cell]
lassign [$ring_mux getLocation] ring_x ring_y
set ring_stages 0
while {[mean_arrival $ring_registers] < [mean_arrival $top_registers] - $ring_balance_step / 2 && $ring_stages < 12} {
    set mux_net [[$ring_mux findITerm X] getNet]
    set stage [odb::dbInst_create $block $ring_delay_master ring_clock_delay_$ring_stages]
    $stage setLocation $ring_x [expr {$ring_y + [ord::microns_to_dbu [expr {3.78 * ($ring_stages + 1)}]]}]
    $stage setPlacementStatus PLACED
    set stage_net [odb::dbNet_create $block ring_clock_delay_net_$ring_stages]
    $stage_net setSigType CLOCK
    foreach iterm [$mux_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        $iterm disconnect
        $iterm connect $stage_net
    }
    [$stage findITerm A] connect $mux_net
    [$stage findITerm X] connect $stage_net
    global_connect
    estimate_parasitics -placement
    incr ring_stages
}
puts "clock_lanes: ring station registers [format %.3f [mean_arrival $ring_registers]] ns behind $ring_stages delay cells"
