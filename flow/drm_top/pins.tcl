# PIN GROUPS
# Symbol and TFCI pins sit on the west edge and decoder pins on the east edge, both at the spine;
# clocks, resets, ring, TAP and scan pins sit on the south edge under the west column.
set lane [[ord::get_db] findMaster $lane_master]
set spine_bottom [ord::dbu_to_microns [$lane getHeight]]
set spine_top [expr {$spine_bottom + $spine_height}]
set corner_pins [get_ports {clk rst_n scan_* ring_* tap_*}]
set_io_pin_constraint -pin_names [get_ports {sym_* tfci_*}] -region left:$spine_bottom-$spine_top
set_io_pin_constraint -pin_names [get_ports dec_*] -region right:$spine_bottom-$spine_top
set_io_pin_constraint -pin_names $corner_pins -region bottom:0-$west_column

# SUPPLY STACKS AT THE SOUTH EDGE
# Each TopMetal1 strap drops a via stack to the Metal1 rail along the die's south edge, and six pins
# under one of them were shorted to VSS (run 7). Once the grid exists, the south pins keep clear of
# every strap that reaches that edge.
set die_bottom [[[ord::get_db_block] getDieArea] yMin]
set strap_exclusions {}
foreach net_name {VDD VSS} {
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL"} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1" || [$box yMin] > $die_bottom} continue
            set low [expr {[ord::dbu_to_microns [$box xMin]] - 1.0}]
            set high [expr {[ord::dbu_to_microns [$box xMax]] + 1.0}]
            lappend strap_exclusions -exclude bottom:[format %.2f $low]-[format %.2f $high]
        }
    }
}

# Pins on neighbouring tracks left the detailed router 22 Metal2 spacing violations at the south edge,
# each beside clk, tap_tck or scan_clk, whose nets carry the tree's root rule (run 7). A free track
# between pins leaves room for it, and the south pins then take Metal4 as well.
place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -min_distance 2 -min_distance_in_tracks \
    -exclude top:* {*}$strap_exclusions
