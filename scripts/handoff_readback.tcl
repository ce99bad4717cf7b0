set step $::env(READBACK_STEP)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

proc result {args} {
    puts "readback: [join $args]"
}

# Only the slow corner is read, because a read-back proves that a view loads and links, not its timing.
proc read_kit {} {
    read_lef $::platform/lef/sg13g2_tech.lef
    read_lef $::platform/lef/sg13g2_stdcell.lef
    foreach macro $::srams {
        read_lef $::sram_dir/lef/$macro.lef
    }
    read_liberty $::platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    foreach macro $::srams {
        read_liberty $::sram_dir/lib/${macro}_slow_1p08V_125C.lib
    }
}

# Every instance of the linked block needs a LEF master, which link_design already demands, and a
# Liberty cell, for which it only warns.
proc check_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict incr masters [[$inst getMaster] getName]
    }
    foreach master [lsort [dict keys $masters]] {
        if {![llength [get_lib_cells -quiet */$master]]} {
            result no_liberty $master [dict get $masters $master]
        }
    }
    result instances [tcl::mathop::+ 0 {*}[dict values $masters]]
    result masters [dict size $masters]
}

proc read_constraints {sdc} {
    result sdc_begin
    if {[catch {read_sdc $sdc} message]} {
        result sdc_error $message
    }
    result sdc_end
}

# LIBERTY
# Each file is given as path, library name and the cell that it must define.
if {$step eq "liberty"} {
    foreach {path library cell} $::env(READBACK_LIBERTY) {
        if {[catch {read_liberty $path} message]} {
            result liberty_error $path $message
        } elseif {![llength [get_lib_cells -quiet $library/$cell]]} {
            result liberty_no_cell $path $library/$cell
        } else {
            result liberty_read $path
        }
    }
}

# TIMED ABSTRACT
# The top's abstract and timing view are linked under a wrapper of one instance, so that the
# hand-off SDC finds its ports. The standard cells are read for the SDC's driving cell.
if {$step eq "timed"} {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $::env(READBACK_LEF)
    read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty $::env(READBACK_LIBERTY)
    read_verilog $::env(READBACK_WRAPPER)
    if {[catch {link_design $::env(READBACK_TOP)} message]} {
        result link_error $message
        result done
        exit
    }
    check_masters
    read_constraints $::env(READBACK_SDC)

    # Unconstrained endpoints
    # check_setup lists an endpoint that only a set_max_delay constrains, such as a reset input of the
    # timing view. Such an endpoint has a required time, so it is reported as constrained by path delay.
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints
    set answer [sta::redirect_string_end]
    set listed 0
    set count 0
    foreach line [split $answer "\n"] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {[regexp {^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$} $line -> count]} {
            continue
        }
        if {![regexp {^  (\S+)$} $line -> name]} {
            result unparsed $line
            continue
        }
        incr listed
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $name]
        }
        set paths [expr {$pin eq "" ? {} : [find_timing_paths -to $pin -path_delay max]}]
        set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
        if {$slack ne "none" && abs($slack) < 1e29} {
            result path_delay_endpoint $name $slack
        } else {
            result unconstrained_endpoint $name
        }
    }
    result unconstrained_listed $listed of $count

    # Worst slack
    result worst_slack [worst_slack -max]
}

# NETLIST
# A level's final netlist against the kit and, at the top, the lane's abstract and timing view for
# the mode; then that mode's hand-off SDC.
if {$step eq "netlist"} {
    read_kit
    if {$::env(READBACK_LANE_LEF) ne ""} {
        read_lef $::env(READBACK_LANE_LEF)
        read_liberty $::env(READBACK_LANE_LIBERTY)
    }
    read_verilog $::env(READBACK_NETLIST)
    if {[catch {link_design $::env(READBACK_TOP)} message]} {
        result link_error $message
        result done
        exit
    }
    check_masters
    read_constraints $::env(READBACK_SDC)
    result clocks [llength [all_clocks]]
}

result done
