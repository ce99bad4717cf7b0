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

# LANE PORT CHAINS
# A net from a top port straight to a lane pin crosses the die. Repair buffered such nets on the straight
# line over a lane, and legalization took the buffers up to 1 mm away, so the scan ports missed their
# budget by up to 2.6 ns at global route (run 24). These nets get a chain of buffers along the spine and
# the west column instead, held like the cells above. Repair may not remove or resize a chain's buffers,
# because the setup repair of a trial removed them and left the wire across the die again. Their nets
# stay open to antenna diodes.
if {[info exists port_chain_spacing]} {
    set block [ord::get_db_block]
    set chain_master [[ord::get_db] findMaster $port_chain_buffer]
    set chains 0
    set chain_insts {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] != 1} continue
        set iterms [$net getITerms]
        if {[llength $iterms] != 1 || [[[lindex $iterms 0] getInst] getMaster] ne [[ord::get_db] findMaster $lane_master]} continue
        set lane_pin [lindex $iterms 0]
        set port_box [$bterm getBBox]
        set port_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
        set port_y [ord::dbu_to_microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
        lassign [$lane_pin getAvgXY] found pin_x pin_y
        set pin_x [ord::dbu_to_microns $pin_x]
        set pin_y [ord::dbu_to_microns $pin_y]
        if {abs($pin_x - $port_x) + abs($pin_y - $port_y) < $port_chain_min_length} continue

        # Corners of the path from the lane pin to the port
        set corners [list $pin_x $pin_y $pin_x $port_chain_track_y $port_chain_track_x $port_chain_track_y \
            $port_chain_track_x $port_y]
        set stops {}
        set walked 0.0
        set next_stop $port_chain_first
        foreach {x0 y0} [lrange $corners 0 end-2] {x1 y1} [lrange $corners 2 end] {
            if {$x1 eq ""} break
            set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            while {$next_stop <= $walked + $leg} {
                set fraction [expr {($next_stop - $walked) / $leg}]
                lappend stops [list [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
                set next_stop [expr {$next_stop + $port_chain_spacing}]
            }
            set walked [expr {$walked + $leg}]
        }

        # Stops are listed from the lane pin, so an input port's chain runs in reverse
        set driven_by_port [expr {[$bterm getIoType] eq "INPUT"}]
        if {$driven_by_port} {
            set stops [lreverse $stops]
            set load $lane_pin
        } else {
            set load $bterm
        }
        $load disconnect
        set upstream $net
        set index 0
        foreach stop $stops {
            set name "port_chain_${chains}_$index"
            set buffer [odb::dbInst_create $block $chain_master $name]
            $buffer setLocation [ord::microns_to_dbu [lindex $stop 0]] [ord::microns_to_dbu [lindex $stop 1]]
            $buffer setPlacementStatus PLACED
            set downstream [odb::dbNet_create $block ${name}_net]
            [$buffer findITerm A] connect $upstream
            [$buffer findITerm X] connect $downstream
            lappend held_insts $buffer
            lappend chain_insts $buffer
            set upstream $downstream
            incr index
        }
        $load connect $upstream
        puts "port chain: [$bterm getName] through $index buffers"
        incr chains
    }

    # global_connect passes over cells that are already do-not-touch (ODB-0383)
    global_connect
    foreach buffer $chain_insts {
        $buffer setDoNotTouch 1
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
