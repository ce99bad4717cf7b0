source flow/common.tcl
load_stage 4_power
set_routing_layers -signal $signal_layers

# FIRST PLACEMENT
global_placement -skip_io -density $place_density

# TIE CELLS
# Synthesis shares one tie cell among all the constant pins of a level. At
# the top these include lane inputs across the die, so the placer put the
# cell over a lane and legalization could not reach a row (run 2). Each load
# gets its own cell beside it, once the loads have places.
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO

# PINS
source flow/$level/pins.tcl

# HELD CELLS
# Placed and legalized ahead of the timing-driven pass, which may not move them.
set held_insts {}
foreach {pattern x y} $held_cells {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
            lappend held_insts $inst
        }
    }
}
if {[llength $held_insts] > 0} {
    detailed_placement -max_displacement $legal_displacement
    foreach inst $held_insts {
        $inst setPlacementStatus FIRM
    }
}
puts "held cells: [llength $held_insts]"

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

foreach inst $held_insts {
    $inst setPlacementStatus PLACED
}

# ANCHORED CELLS
# Legalization takes them to the free sites nearest their spot.
foreach {pattern x y} $anchored_cells {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        }
    }
}

# LEGALIZATION
# Timing-driven placement leaves its buffers at the macro pins; legal places keep them out of the
# keep-outs and give the chain stitching real positions to order.
detailed_placement -max_displacement $legal_displacement
write_db $build/5_global_place.odb
