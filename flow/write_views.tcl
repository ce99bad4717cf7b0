source flow/common.tcl
set view_stage $::env(VIEW_STAGE)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
read_db $build/$view_stage.odb
set_routing_layers -signal $signal_layers

# A view carries no port drivers, so that the top does not count its own driver twice.
set ::timing_view 1

if {$view_stage ne "7_placed"} {
    # ROUTED BLOCK
    set ::clock_tree_built 1
    read_sdc constraints/$level/func.sdc
    set_propagated_clock [all_clocks]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $view_dir/${level}_${corners}_nominal.spef
    read_extracted_parasitics $view_dir/${level}_${corners}_nominal.spef $view_dir/$level
} else {
    # TRIAL CLOCK TREE
    # The placed lane still has one unbuffered clock net of some 10 pF. A tree built in this session alone
    # gives the views a real clock pin load and insertion delay; the database stays as placed.
    read_sdc constraints/$level/func.sdc
    source $platform/setRC.tcl
    clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
        -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 100
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
}

# TIMING VIEW
write_timing_model -library_name ${level}_$corners $view_dir/${level}_$corners.lib

# ABSTRACT
if {$corners eq "slow"} {
    write_abstract_lef $view_dir/$level.lef
    source flow/lane_antenna.tcl

    # The abstract merges the lane's TopMetal1 straps into one obstruction over the whole lane, which kept
    # the top's own straps off the free half of each pitch and left the top's grid without a path from north
    # to south (run 7). Lane signals stop at Metal5, so its TopMetal1 holds the supply straps alone, and
    # those are already its VDD and VSS pins.
    # Each signal pin also takes the antenna areas of its net inside the lane, ahead of its END line.
    set view [open $view_dir/$level.lef]
    set lines [split [read $view] "\n"]
    close $view
    set kept {}
    set in_obstructions 0
    set skipping 0
    set annotated 0
    foreach line $lines {
        if {[regexp {^  OBS} $line]} {
            set in_obstructions 1
        } elseif {[regexp {^  END ?(\S*)} $line -> pin]} {
            set in_obstructions 0
            set skipping 0
            if {[dict exists $pin_antenna $pin]} {
                lappend kept {*}[dict get $pin_antenna $pin]
                incr annotated
            }
        } elseif {$in_obstructions && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
            set skipping [expr {$layer eq "TopMetal1"}]
        }
        if {!$skipping} {
            lappend kept $line
        }
    }
    if {$annotated != [dict size $pin_antenna]} {
        error "antenna areas written for $annotated of [dict size $pin_antenna] pins in $view_dir/$level.lef"
    }
    set view [open $view_dir/$level.lef w]
    puts -nonewline $view [join $kept "\n"]
    close $view
}
