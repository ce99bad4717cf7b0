source flow/common.tcl
set stage $::env(FINAL_STAGE)
set out $::env(OUT)
file mkdir [file dirname $out] $build/handoff
read_db $build/$stage.odb
set block [ord::get_db_block]

# ABSTRACT
set abstract $build/handoff/${level}_abstract.lef
write_abstract_lef $abstract

# SUPPLY TAPS
# The chip feeds the grid at the taps that sign-off takes as its sources, each supply_tap_width wide on the
# northmost TopMetal2 strap of its net. The abstract alone offers every strap of the grid and the rails' edge
# stubs as supply pins, so those shapes become obstructions and the taps the only supply pins.
set config [open signoff/$level.toml]
set config_text [read $config]
close $config
set taps [dict create]
set straps {}
foreach net_name {VDD VSS} {
    if {![regexp -line "^sources\\.$net_name = \\\[(.*)\\\]\$" $config_text -> listed]} {
        error "no sources.$net_name in signoff/$level.toml"
    }
    set points [regexp -all -inline {\["(\w+)", ([-0-9.]+), ([-0-9.]+)\]} $listed]
    if {[llength $points] / 4 != $supply_tap_count} {
        error "$net_name has [expr {[llength $points] / 4}] taps in signoff/$level.toml, not $supply_tap_count"
    }

    set net_straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
                lappend net_straps [lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $edge}]
            }
        }
    }
    if {![llength $net_straps]} {
        error "$net_name has no TopMetal2 straps"
    }
    lappend straps {*}$net_straps
    set north [tcl::mathfunc::max {*}[lmap strap $net_straps {lindex $strap 3}]]

    foreach {- layer x y} $points {
        set under {}
        foreach strap $net_straps {
            lassign $strap left bottom right top
            if {$left <= $x && $x <= $right && $bottom <= $y && $y <= $top} {
                set under $strap
            }
        }
        if {$layer ne "TopMetal2" || ![llength $under]} {
            error "$net_name tap at ($x, $y) on $layer is on none of its TopMetal2 straps"
        }
        lassign $under left bottom right top
        if {$top < $north} {
            error "$net_name tap at ($x, $y) is not on the northmost TopMetal2 strap"
        }
        set tap_left [expr {$x - $supply_tap_width / 2}]
        set tap_right [expr {$x + $supply_tap_width / 2}]
        if {$tap_left < $left || $tap_right > $right} {
            error "$net_name tap at ($x, $y) runs off its strap"
        }
        dict lappend taps $net_name [list $tap_left $bottom $tap_right $top]
    }
}

# TOPMETAL2 OBSTRUCTIONS
# Every strap is blocked except under the taps, so the pins are not buried in an obstruction.
set strap_blocks {}
set windows [concat {*}[dict values $taps]]
foreach strap $straps {
    lassign $strap left bottom right top
    set pieces [list [list $left $right]]
    foreach window $windows {
        lassign $window window_left window_bottom window_right window_top
        if {$window_bottom >= $top || $window_top <= $bottom} continue
        set cut {}
        foreach piece $pieces {
            lassign $piece from to
            if {$window_left > $from} {
                lappend cut [list $from [expr {min($to, $window_left)}]]
            }
            if {$window_right < $to} {
                lappend cut [list [expr {max($from, $window_right)}] $to]
            }
        }
        set pieces $cut
    }
    foreach piece $pieces {
        lassign $piece from to
        if {$to > $from} {
            lappend strap_blocks [list $from $bottom $to $top]
        }
    }
}

# REWRITE
proc rect_line {indent box} {
    return "$indent[format {RECT  %.3f %.3f %.3f %.3f ;} {*}$box]"
}

set source [open $abstract]
set lines [split [read $source] "\n"]
close $source
set kept {}
set moved [dict create]
set section ""
set layer ""
set rewritten {}
set obstructed 0
foreach line $lines {
    if {[regexp {^  PIN (VDD|VSS)$} $line -> net_name]} {
        set section supply
        lappend kept $line
        continue
    }
    if {$section eq "supply"} {
        if {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} continue
        if {[regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
            dict lappend moved $layer [list $x0 $y0 $x1 $y1]
            continue
        }
        if {[regexp {^    PORT} $line]} {
            lappend rewritten $net_name
            lappend kept $line "      LAYER TopMetal2 ;"
            foreach box [dict get $taps $net_name] {
                lappend kept [rect_line "        " $box]
            }
            continue
        }
        if {[regexp {^  END } $line]} {
            set section ""
        }
        lappend kept $line
        continue
    }
    if {[regexp {^  OBS} $line]} {
        set section obstructions
        set layer ""
        lappend kept $line
        continue
    }
    if {$section eq "obstructions"} {
        if {[regexp {^  END} $line]} {
            dict unset moved TopMetal2
            dict lappend moved TopMetal2 {*}$strap_blocks
            dict for {moved_layer boxes} $moved {
                lappend kept "    LAYER $moved_layer ;"
                foreach box $boxes {
                    lappend kept [rect_line "     " $box]
                }
            }
            set section ""
            set obstructed 1
            lappend kept $line
            continue
        }
        if {[regexp {^\s+LAYER (\S+) ;} $line -> layer] && $layer eq "TopMetal2"} continue
        if {$layer ne "TopMetal2"} {
            lappend kept $line
        }
        continue
    }
    lappend kept $line
}
if {[lsort $rewritten] ne {VDD VSS} || !$obstructed} {
    error "supply pins or obstructions not found in $abstract"
}

set target [open $out w]
puts -nonewline $target [join $kept "\n"]
close $target
foreach net_name {VDD VSS} {
    puts "handoff: $net_name pins [llength [dict get $taps $net_name]] taps on TopMetal2"
}
puts "handoff: [llength $strap_blocks] TopMetal2 obstructions, [dict size $moved] layers of former supply pins blocked"
