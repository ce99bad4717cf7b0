# LANE OBSTRUCTIONS
# The lanes' pins are Metal2 stubs at their spine edge. Run 10's router reached two of them by a via from
# Metal3 inside the lane's outline, and its Metal3 touched a lane wire that ends 15 nm short of the pin,
# which LVS reports as a fault at the lane's edge. Metal3 to Metal5 are kept free over each lane, so that
# every pin is reached on Metal2 from the spine.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set existing {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend existing [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set added 0
foreach lane [instances_of $lane_master] {
    set outline [$lane getBBox]
    foreach layer {Metal3 Metal4 Metal5} {
        set box [list $layer [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]
        if {$box in $existing} continue
        odb::dbObstruction_create $block [$tech findLayer $layer] {*}[lrange $box 1 end]
        incr added
    }
}
puts "lane obstructions: $added added"
