# CLOCK TRIM
# On routed wires the spine's taps drift apart. In run 8 the registers under the west tap, whose branches
# are mostly gates and buffers, arrived 0.38 ns before those under the middle taps, whose branches are
# long wires, and the skew across the hierarchy came to 0.75 ns. On the extracted wires the tap whose
# earliest register is earliest gets a delay buffer ahead of it, as long as its latest register stays
# within the latest of the top, until every tap's earliest register is within clock_trim_window of that
# latest one. The lane branch is padded by the same rule, with the lane's own shortest and longest clock
# paths from its slow timing view. Raising the early side leaves the insertion as it was.
# Arrivals are the mean of early and late at the slow corner, as the skew across the hierarchy is judged.
# Run 11's trim read the top's late arrivals, 5% above the mean, padded the lane branch with three
# buffers against them, and the skew across the hierarchy went from 0.606 to 0.802 ns.
set block [ord::get_db_block]
set trim_master [[ord::get_db] findMaster $lane_delay_buffer]

set clock_pin_of [dict create]
foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [[[$iterm getInst] getMaster] getName] ne $lane_master} {
        dict set clock_pin_of $iterm $pin
    }
}

# Register clock pins below a clock net, through buffers, inverters, delay cells and clock gates.
proc branch_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[dict exists $::clock_pin_of $iterm]} {
            lappend sinks [dict get $::clock_pin_of $iterm]
            continue
        }
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_(buf|inv|dlygate|slgcp)} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend sinks {*}[branch_sinks [$output getNet]]
            }
        }
    }
    return $sinks
}

# The early arrival that the timer gives is the fast corner's, so the slow corner's mean comes from the
# late arrival and the 5% derate of the constraints, which every stage of a clock path shares.
set late_derate 1.05
proc mean_arrival {pin} {
    return [expr {[get_property $pin arrival_max_rise] / $::late_derate}]
}

proc arrivals {pins} {
    return [lsort -real [lmap pin $pins {mean_arrival $pin}]]
}

# A delay buffer ahead of an instance's input, beside it.
proc delay_ahead {inst input name} {
    set stage [odb::dbInst_create $::block $::trim_master $name]
    lassign [$inst getLocation] x y
    $stage setLocation $x [expr {$y + [ord::microns_to_dbu 3.78]}]
    $stage setPlacementStatus PLACED
    set stage_net [odb::dbNet_create $::block ${name}_net]
    $stage_net setSigType CLOCK
    set input_iterm [$inst findITerm $input]
    set feed [$input_iterm getNet]
    $input_iterm disconnect
    [$stage findITerm A] connect $feed
    [$stage findITerm X] connect $stage_net
    $input_iterm connect $stage_net
    global_connect
}

# LANE BRANCH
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
set lane_driver [$block findInst clock_lane_driver]
set lane_pins [get_pins u_lane*/clk]

# SPINE TAPS
set branches [dict create]
set top_sinks {}
foreach inst [$block getInsts] {
    if {[string match clock_tap_* [$inst getName]]} {
        set sinks [branch_sinks [[$inst findITerm X] getNet]]
        if {[llength $sinks]} {
            dict set branches $inst $sinks
            lappend top_sinks {*}$sinks
        }
    }
}
set latest [lindex [arrivals $top_sinks] end]

# Earliest and latest arrival below a branch; the lane branch counts the lane's own paths.
proc branch_window {branch} {
    if {$branch eq $::lane_driver} {
        set pin_arrivals [arrivals $::lane_pins]
        return [list [expr {[lindex $pin_arrivals 0] + [dict get $::paths min]}] [expr {[lindex $pin_arrivals end] + [dict get $::paths max]}]]
    }
    set times [arrivals [dict get $::branches $branch]]
    return [list [lindex $times 0] [lindex $times end]]
}

set trims 0
while {$trims < 40} {
    set earliest ""
    foreach branch [list {*}[dict keys $branches] $lane_driver] {
        lassign [branch_window $branch] first last
        if {$first < $latest - $clock_trim_window && $last + $lane_balance_step <= $latest && ($earliest eq "" || $first < $earliest_first)} {
            set earliest $branch
            set earliest_first $first
        }
    }
    if {$earliest eq ""} break
    puts "clock_trim: [$earliest getName] from [format %.3f $earliest_first] ns, latest [format %.3f $latest] ns"
    delay_ahead $earliest A ${name_prefix}_clock_trim_$trims
    incr trims
}
foreach branch [list {*}[dict keys $branches] $lane_driver] {
    lassign [branch_window $branch] first last
    puts "clock_trim: [$branch getName] [format %.3f $first] to [format %.3f $last] ns"
}
puts "clock_trim: $trims delay buffers, top registers up to [format %.3f [lindex [arrivals $top_sinks] end]] ns"
