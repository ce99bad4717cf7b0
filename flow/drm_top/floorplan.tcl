source flow/common.tcl

# NETLIST
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $sram_dir/lef/$macro.lef
}
read_lef $lane_views/drm_lane.lef
read_verilog $build/1_synth.v
link_design $level
read_sdc constraints/$level/func.sdc
source $platform/setRC.tcl

# SYNTHESIS BUFFERS
remove_buffers

# OUTLINE
# Two lane columns and the channel between them, the west column, and the spine between the lane rows.
set lane [[ord::get_db] findMaster $lane_master]
set lane_width [ord::dbu_to_microns [$lane getWidth]]
set lane_height [ord::dbu_to_microns [$lane getHeight]]
set die_width [expr {$west_column + 2 * $lane_width + $lane_channel}]
set die_height [expr {2 * $lane_height + $spine_height}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source flow/tracks.tcl

# LANES
# Each lane's own north edge faces the spine, so its pin field meets the other three at the spine's middle.
foreach {name orientation column row} {u_lane0 R0 0 0 u_lane1 MY 1 0 u_lane2 MX 0 1 u_lane3 R180 1 1} {
    set x [expr {$west_column + $column * ($lane_width + $lane_channel)}]
    set y [expr {$row * ($lane_height + $spine_height)}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# TABLE MEMORIES
# Both sit against the spine's north side with their pins facing south into its logic, clear of the
# two northern pin fields.
set field_width 0.0
foreach mterm [$lane getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set field_width [expr {max($field_width, $lane_width - [ord::dbu_to_microns [[$mterm getBBox] xMin]])}]
}
set middle [expr {$west_column + $lane_width + $lane_channel / 2}]
set spine_top [expr {$lane_height + $spine_height}]
foreach inst [instances_of $tfcs_master] {
    set x [expr {$middle - $lane_channel / 2 - $field_width - $macro_keepout - [macro_width $inst]}]
    set y [expr {$spine_top - $macro_keepout - [macro_height $inst]}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
}
foreach inst [instances_of $parameter_master] {
    set x [expr {$middle + $lane_channel / 2 + $field_width + $macro_keepout}]
    set y [expr {$spine_top - $macro_keepout - [macro_height $inst]}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
}

# KEEP-OUTS
# The lanes keep only a narrow margin, so that the west column keeps its rows; the table memories keep
# the full keep-out, blocked for global placement as well.
cut_rows -halo_width_x $lane_keepout -halo_width_y $lane_keepout
set margin [ord::microns_to_dbu $macro_keepout]
foreach macro $macros {
    foreach inst [instances_of $macro] {
        set box [$inst getBBox]
        odb::dbBlockage_create [ord::get_db_block] [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
    }
}

# CHANNEL
# The channel between the lane columns carries wires only, so both its rows are blocked to cells.
set block [ord::get_db_block]
set channel_left [ord::microns_to_dbu [expr {$west_column + $lane_width}]]
set channel_right [ord::microns_to_dbu [expr {$west_column + $lane_width + $lane_channel}]]
foreach {bottom top} [list 0 $lane_height $spine_top $die_height] {
    odb::dbBlockage_create $block $channel_left [ord::microns_to_dbu $bottom] $channel_right [ord::microns_to_dbu $top]
}

# WEST COLUMN
# The column carries the clock trunk and the nets of the south-edge ports up to the spine. At half
# this width, with logic placed in it, global routing overflowed into the lane beside it (run 5).
# Global placement keeps out of it above the clock controller's corner, and trunk and port buffers
# may still be legalized into it.
set column_blockage [odb::dbBlockage_create $block 0 [ord::microns_to_dbu $controller_corner] \
    [ord::microns_to_dbu $west_column] [ord::microns_to_dbu $lane_height]]
$column_blockage setSoft

# North of the spine the column runs beside lane 2 and carries nothing of its own. Left open, it took
# 807 cells in run 22, most of them the TFCI store and its buffers, and global routing overflowed over
# lane 2 on the store's entry clock nets (43,331 overflows, GRT-0116). Legalization does not read a soft
# blockage, and a trial of run 24's first ECO round with a die-wide reach overflowed over lane 2 beside
# the column again (GRT-0116), so this blockage holds for legalization too.
odb::dbBlockage_create $block 0 [ord::microns_to_dbu $spine_top] [ord::microns_to_dbu $west_column] \
    [ord::microns_to_dbu $die_height]

# PINS
source flow/$level/pins.tcl

write_db $build/2_floorplan.odb
