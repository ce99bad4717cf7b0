source flow/common.tcl
load_stage 3_scan
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# LANE STRAP TRACKS
# The top's own TopMetal1 pairs run in the free half of the lanes' pitch, found from u_lane0's straps.
# A stripe's offset places its first strap's centre. Run 11's offset was taken from the edge of the
# lane's VDD strap, the second of its pair, which left 1.62 um between the top's pair and the next lane
# pair (TM1.b wants 1.64). The top's pair now starts half a pitch after the lane's pair starts, with
# 6.12 um on each side.
set lane [$block findInst u_lane0]
set lane_left [ord::dbu_to_microns [lindex [$lane getLocation] 0]]
set lane_straps {}
foreach supply {VDD VSS} {
    foreach mpin [[[$lane getMaster] findMTerm $supply] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "TopMetal1"} {
                lappend lane_straps [ord::dbu_to_microns [$box xMin]]
            }
        }
    }
}
set lane_straps [lsort -real -unique $lane_straps]
set strap_pitch [expr {[lindex $lane_straps 2] - [lindex $lane_straps 0]}]
set lane_strap_offset [expr {fmod([lindex $lane_straps 0] + $strap_pitch / 2 + $top_strap_width / 2, $strap_pitch)}]
set strap_offset [expr {fmod($lane_left + $lane_strap_offset, $strap_pitch)}]

# CORE GRID
# TopMetal2 runs east to west across the die and carries the supply in from the north edge.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $top_strap_width -spacing $top_strap_spacing \
    -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $wide_strap_width -spacing $wide_strap_spacing \
    -pitch $wide_strap_pitch -offset [expr {$wide_strap_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# LANE GRID
# The lanes' TopMetal1 straps are their supply pins and join the TopMetal2 straps directly. The core grid
# stops at every lane, so the top's own pairs over the lanes belong to this grid, on the same tracks as
# the core grid's pairs in the spine. They are the only path from the north taps to the spine and the
# south lanes (run 7, 6.56% of drop without them).
define_pdn_grid -name lane_grid -macro -cells $lane_master -grid_over_boundary
add_pdn_stripe -grid lane_grid -layer TopMetal1 -width $top_strap_width -spacing $top_strap_spacing \
    -pitch $strap_pitch -offset $lane_strap_offset
add_pdn_connect -grid lane_grid -layers {TopMetal1 TopMetal2}

# SRAM GRID
# The SRAMs' supply pins run upright on Metal4, so Metal5 straps cross them and rise to TopMetal1.
define_pdn_grid -name sram_grid -macro -cells $macros -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -offset [expr {$sram_strap_pitch / 2}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# STRAP JOINS
# pdngen ends the lane grid's pairs at their last TopMetal2 crossing and the core grid's pairs at the
# lanes' halo, so each column broke at both edges of the spine. Every TopMetal1 column of the top is joined
# into one strap over its whole length, across the free half of the lanes' pitch.
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set columns [dict create]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
            dict lappend columns [list [$box xMin] [$box xMax]] [$box yMin] [$box yMax]
        }
    }
    set joins [odb::dbSWire_create $net ROUTED]
    set joined 0
    dict for {column ends} $columns {
        set bottom [tcl::mathfunc::min {*}$ends]
        set top [tcl::mathfunc::max {*}$ends]
        if {[llength $ends] > 2} {
            lassign $column left right
            odb::dbSBox_create $joins [$tech findLayer TopMetal1] $left $bottom $right $top STRIPE
            incr joined
        }
    }
    puts "power: $joined $net_name columns joined"
}

# GRID CHECK
# A floating strap or an SRAM supply pin left off the grid stops the flow here.
check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/4_power.odb
