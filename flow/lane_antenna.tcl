# PIN MODELS
# The Tcl interface cannot read a pin's antenna model, so each library that the pin nets use is written out
# by OpenDB and its antenna lines are read back. Like check_antennas, a pin takes its largest entry.
set block [ord::get_db_block]
set pin_nets {}
set libraries {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    lappend pin_nets [$bterm getName] $net
    foreach iterm [$net getITerms] {
        set library [[[$iterm getInst] getMaster] getLib]
        if {[lsearch -exact $libraries $library] < 0} {
            lappend libraries $library
        }
    }
}

set model_area [dict create]
foreach library $libraries {
    set channel [file tempfile library_lef .lef]
    close $channel
    odb::write_macro_lef $library $library_lef
    set channel [open $library_lef]
    set text [read $channel]
    close $channel
    file delete $library_lef
    foreach line [split $text "\n"] {
        regexp {^MACRO (\S+)} $line -> master
        regexp {^\s+PIN (\S+)} $line -> pin
        if {![regexp {^\s+ANTENNA(GATE|DIFF)AREA (\S+)} $line -> kind area]} continue
        set key [list $kind $master/$pin]
        if {![dict exists $model_area $key] || [dict get $model_area $key] < $area} {
            dict set model_area $key $area
        }
    }
}

# PIN ANTENNA AREAS
# Gate area counts the inputs on the pin net, diffusion area every driver and diode on it. Metal and cut
# areas add the boxes of every segment and via, so overlaps at corners and via landings count twice.
set dbu [$block getDbUnitsPerMicron]
set pin_antenna [dict create]
foreach {name net} $pin_nets {
    set gate 0.0
    set diff 0.0
    foreach iterm [$net getITerms] {
        set cell_pin [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
        if {[$iterm getIoType] eq "INPUT" && [dict exists $model_area [list GATE $cell_pin]]} {
            set gate [expr {$gate + [dict get $model_area [list GATE $cell_pin]]}]
        }
        if {[dict exists $model_area [list DIFF $cell_pin]]} {
            set diff [expr {$diff + [dict get $model_area [list DIFF $cell_pin]]}]
        }
    }

    # Every lane port is registered beside its pin, so an input without gate area or an output without
    # diffusion means that the models were not read.
    set direction [[$block findBTerm $name] getIoType]
    if {($direction eq "INPUT" && $gate == 0.0) || ($direction eq "OUTPUT" && $diff == 0.0)} {
        error "lane antenna: no antenna area found for $direction pin $name"
    }

    set layer_area [dict create]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set walker [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        $walker begin $wire
        while {[$walker getNextPath $path]} {
            while {[$walker getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {![$shape isVia]} {
                    dict incr layer_area [[$shape getTechLayer] getName] [expr {[$shape getDX] * [$shape getDY]}]
                    continue
                }
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                foreach box [$via getBoxes] {
                    dict incr layer_area [[$box getTechLayer] getName] [expr {[$box getDX] * [$box getDY]}]
                }
            }
        }
    }

    set lines {}
    foreach layer [[ord::get_db_tech] getLayers] {
        set layer_name [$layer getName]
        if {![dict exists $layer_area $layer_name]} continue
        set area [expr {double([dict get $layer_area $layer_name]) / $dbu / $dbu}]
        set kind [expr {[$layer getType] eq "CUT" ? "CUT" : "METAL"}]
        lappend lines [format "    ANTENNAPARTIAL%sAREA %.4f LAYER %s ;" $kind $area $layer_name]
    }
    if {$diff > 0.0} {
        lappend lines [format "    ANTENNADIFFAREA %.4f ;" $diff]
    }
    if {$gate > 0.0} {
        lappend lines [format "    ANTENNAGATEAREA %.4f ;" $gate]
    }
    dict set pin_antenna $name $lines
}
puts "antenna areas for [dict size $pin_antenna] pins from [llength $libraries] libraries"
