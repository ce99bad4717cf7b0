# LANE PIN EDGES
# The lanes' pins are Metal2 stubs at their spine edge. Run 10's router reached two of them by a via from
# Metal3 inside the lane's outline, and its Metal3 touched a lane wire that ends 15 nm short of the pin,
# which LVS reports as a fault at the lane's edge. Metal3 and Metal4 are kept free over a band along each
# lane's pin field, so that every pin is reached on Metal2 from the spine. Over the rest of the lane the
# top routes between the lane's own wires, as the abstract allows.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set band_depth [ord::microns_to_dbu 2.0]
set existing {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend existing [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set added 0
foreach lane [instances_of $lane_master] {
    set outline [$lane getBBox]
    set pins_x {}
    set pins_y {}
    foreach iterm [$lane getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set pin [$iterm getBBox]
        lappend pins_x [$pin xMin] [$pin xMax]
        lappend pins_y [$pin yMin] [$pin yMax]
    }
    set pins_x [lsort -integer $pins_x]
    set pins_y [lsort -integer $pins_y]
    if {[lindex $pins_y end] == [$outline yMax]} {
        set band [list [lindex $pins_x 0] [expr {[$outline yMax] - $band_depth}] [lindex $pins_x end] [$outline yMax]]
    } elseif {[lindex $pins_y 0] == [$outline yMin]} {
        set band [list [lindex $pins_x 0] [$outline yMin] [lindex $pins_x end] [expr {[$outline yMin] + $band_depth}]]
    } else {
        error "lane pin edges: the pins of [$lane getName] are not on its north or south edge"
    }
    foreach layer {Metal3 Metal4} {
        if {[list $layer {*}$band] in $existing} continue
        odb::dbObstruction_create $block [$tech findLayer $layer] {*}$band
        incr added
    }
}
puts "lane pin edges: $added obstructions added"
