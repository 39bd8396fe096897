set start [clock milliseconds]
set report [open $::env(FLAT_REPORT) w]

proc note {args} {
    puts $::report [join $args \t]
    flush $::report
}

proc readable {file} {
    if {![file readable $file]} {
        error "no such file: $file"
    }
    return $file
}

if {[catch {

note mode $::env(FLAT_MODE)
note corner $::env(FLAT_CORNER)
note clocks $::env(FLAT_CLOCKS)

# LIBRARIES AND NETLISTS
foreach library $::env(FLAT_LIBRARIES) {
    read_liberty [readable $library]
    note library $library
}
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog [readable $netlist]
    note netlist $netlist
}
link_design $::env(FLAT_TOP)

# LINK CHECK
# A module that no netlist defines is linked as an empty box, which times as
# nothing at all, so every leaf cell must have a library cell.
set partitions $::env(FLAT_PARTITIONS)
set cells 0
set unlinked 0
foreach instance $partitions {
    set inside($instance) 0
}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    incr cells
    if {[get_property $cell liberty_cell] in {"" NULL}} {
        incr unlinked
        if {$unlinked <= 20} {
            note unlinked_cell [get_full_name $cell] [get_property $cell ref_name]
        }
    }
    set instance [lindex [split [get_full_name $cell] /] 0]
    if {[info exists inside($instance)]} {
        incr inside($instance)
    }
}
note cells $cells
note unlinked $unlinked
foreach instance $partitions {
    set cell [get_cells -quiet $instance]
    if {![llength $cell]} {
        note partition $instance missing 0
    } elseif {![get_property $cell is_hierarchical]} {
        note partition $instance [get_property $cell ref_name] 0
    } else {
        note partition $instance [get_property $cell ref_name] $inside($instance)
    }
}

# PARASITICS
# Both files are read ahead of the constraints, as the sign-off does, so that
# the port budgets measure the clock tree with its wires.
set spefs 0
if {$::env(FLAT_TOP_SPEF) ne ""} {
    read_spef [readable $::env(FLAT_TOP_SPEF)]
    note spef top $::env(FLAT_TOP_SPEF)
    incr spefs
}
if {$::env(FLAT_PARTITION_SPEF) ne ""} {
    foreach instance $partitions {
        read_spef -path $instance [readable $::env(FLAT_PARTITION_SPEF)]
        note spef $instance $::env(FLAT_PARTITION_SPEF)
        incr spefs
    }
}

# Tie cells and outputs that drive nothing are never timed, and an estimate
# leaves them out, so only drivers with a load that can switch must be annotated.
if {$spefs} {
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set missing 0
    set constant 0
    set unloaded 0
    set partial 0
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq ""} continue
        if {[string match "Found *" $name]} {
            set partial [string match "*partially*" $name]
            continue
        }
        if {$partial} {
            incr missing
            if {$missing <= 20} {
                note unannotated_driver $name
            }
            continue
        }
        set pin {}
        if {[llength [get_ports -quiet $name]]} {
            set net [get_nets -quiet -of_objects [get_ports $name]]
        } else {
            set pin [get_pins -quiet $name]
            set net [get_nets -quiet -of_objects $pin]
        }
        set loads 0
        if {[llength $net]} {
            set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                             + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
        }
        if {[llength $pin] == 1 && [sta::pin_sim_logic_value $pin] in {0 1}} {
            incr constant
        } elseif {[llength $pin] == 1 && !$loads} {
            incr unloaded
        } else {
            incr missing
            if {$missing <= 20} {
                note unannotated_driver $name
            }
        }
    }
    note unannotated $missing
    note unannotated_constant $constant
    note unannotated_unloaded $unloaded
} else {
    note spef none
}

# CONSTRAINTS
# Placed netlists have no tree yet and are timed with ideal clocks.
if {$::env(FLAT_CLOCKS) eq "propagated"} {
    set ::clock_tree_built 1
}
read_sdc [readable $::env(FLAT_SDC)]
note sdc $::env(FLAT_SDC)
if {$::env(FLAT_CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
}

# The macros have a typical view only. The partition's own constraints give
# them twice the cells' derate, on delays and on setup and hold checks, and the
# top's constraints can't see them.
foreach name $::env(FLAT_TYPICAL_CELLS) {
    set typical [get_lib_cells */$name]
    set_timing_derate -early 0.90 -cell_delay $typical
    set_timing_derate -late 1.10 -cell_delay $typical
    set_timing_derate -early 1.10 -cell_check $typical
    set_timing_derate -late 1.10 -cell_check $typical
    note typical_derate $name 0.90 1.10 1.10 1.10
}

# SLACK
set count $::env(FLAT_PATHS)
set path_report $::env(FLAT_PATH_REPORT)
close [open $path_report w]
foreach check $::env(FLAT_CHECKS) {
    set side [dict get {setup max hold min} $check]
    note $check [format %.3f [worst_slack -$side]] [format %.3f [total_negative_slack -$side]] \
        [sta::endpoint_violation_count $side]

    set ends [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    foreach end $ends {
        set clock [get_property $end endpoint_clock]
        note path $check [format %.3f [get_property $end slack]] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
            [expr {$clock in {"" NULL} ? "none" : [get_name $clock]}]
    }
    report_checks -path_delay $side -group_path_count 3 -fields {slew cap fanout} -digits 2 >> $path_report
}

# A script of the same session's, such as the skew plan, runs last.
if {[info exists ::env(FLAT_AFTER)] && $::env(FLAT_AFTER) ne ""} {
    source [readable $::env(FLAT_AFTER)]
}

note seconds [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]]
note complete

} message]} {
    puts stderr "flat timing failed: $message"
    puts stderr $::errorInfo
    note failed $message
    close $report
    exit 1
}
close $report
