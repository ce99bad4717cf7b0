# LEVEL
set level $::env(LEVEL)
set build $::env(LEVEL_BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set_thread_count $::env(THREADS)
source flow/$level/settings.tcl

# LIBRARIES
# Slow for setup and fast for hold, as sign-off times them; a view of the block is written with one corner alone.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
set cell_corner [dict create slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C]
set sram_corner [dict create slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C]
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_[dict get $cell_corner $corner].lib
    foreach macro $macros {
        read_liberty -corner $corner $sram_dir/lib/${macro}_[dict get $sram_corner $corner].lib
    }
    foreach view $block_views {
        read_liberty -corner $corner [dict get $view $corner]
    }
}

# Liberty's fanout limit, which binds clock nets too.
set clock_fanout_limit 8

# QUERIES
proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    return $found
}

proc compare_names {a b} {
    return [string compare [$a getName] [$b getName]]
}

proc macro_width {inst} {
    return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
    return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

# Database of a stage, with the functional constraints and wire parasitics.
proc load_stage {name} {
    read_db $::build/$name.odb
    read_sdc constraints/$::level/func.sdc
    source $::platform/setRC.tcl
    scale_layer_capacitance
}

# EXTRACTED PARASITICS
# Sign-off times the slow corner with 12% more wire capacitance than the extraction rules give and the
# fast corner with 12% less, by the capacitance unit of each corner's SPEF. Run 8's ECO read the nominal
# file at both corners and saw 0.6 ns less setup violation than sign-off, so each corner reads a copy of
# the extraction with its own unit.
set wire_capacitance_scale [dict create slow 1.12 typical 1.0 fast 0.88]

proc read_extracted_parasitics {spef prefix} {
    foreach corner $::corners {
        set scale [dict get $::wire_capacitance_scale $corner]
        set source [open $spef]
        set text [read $source]
        close $source
        if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} {
            error "no capacitance unit of 1 PF in $spef"
        }
        set corner_spef ${prefix}_$corner.spef
        set target [open $corner_spef w]
        puts -nonewline $target $text
        close $target
        read_spef -corner $corner $corner_spef
    }
}

# The estimates from global routes take the same scale, layer by layer, at each corner.
proc scale_layer_capacitance {} {
    set rc_file [open $::platform/setRC.tcl]
    foreach line [split [read $rc_file] "\n"] {
        if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
            foreach corner $::corners {
                set scaled [expr {$capacitance * [dict get $::wire_capacitance_scale $corner]}]
                set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance $scaled
            }
        }
    }
    close $rc_file
}
