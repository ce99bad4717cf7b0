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

# Pins on neighbouring tracks left the detailed router 22 Metal2 spacing violations at the south edge,
# each beside clk, tap_tck or scan_clk, whose nets carry the tree's root rule (run 7). A free track
# between pins leaves room for it, and the south pins then take Metal4 as well.
place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -min_distance 2 -min_distance_in_tracks \
    -exclude top:*
