# ECO: HOLD BUFFERS OFF NEAR-CRITICAL PATHS
# Hold repair never takes a buffer out once later steps have given its path
# its hold back. The last setup miss of the previous layout in sign-off ran
# through a buffer that drove its flop alone, with 36 ps of hold left at FF.
# Ends within the routed repair's setup margin at SS lose their hold
# buffers, slowest first, where every path through the buffer keeps the
# routed repair's hold margin at both corners in both modes without it.
set eco_setup_margin 5.0
set eco_hold_keep 10.0
set eco_hold_scenes {slow fast scan_slow scan_fast}

# The delay of a buffer on a path: the arrival at its output less that at
# the point before it.
proc eco_buffer_delay {path_end out_pin} {
    set previous ""
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_full_name $pin] eq [get_full_name $out_pin]} {
            if {$previous eq ""} {
                utl::error FLW 961 "No point ahead of [get_full_name $out_pin] on its path."
            }
            return [expr {[get_property $point arrival] - $previous}]
        }
        set previous [get_property $point arrival]
    }
    utl::error FLW 962 "[get_full_name $out_pin] is not on the path given."
}

# The hold slack that stays through the buffer's loads in a scene once its
# delay there is gone; none if no constrained path runs through it.
proc eco_hold_after {out_pin scene} {
    set paths [find_timing_paths -through $out_pin -path_delay min -scene $scene \
                   -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        return ""
    }
    set path_end [lindex $paths 0]
    return [expr {[get_property $path_end slack] - [eco_buffer_delay $path_end $out_pin]}]
}

proc eco_output_pin {cell} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] eq "output"} {
            return $pin
        }
    }
    utl::error FLW 963 "[get_full_name $cell] has no output."
}

# Take a buffer out: its loads join its input net, and both nets lose
# their wires.
proc eco_remove_buffer {cell} {
    set inst [sta::sta_to_db_inst $cell]
    set in_net ""
    set out_net ""
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL"} continue
        if {[$iterm isInputSignal]} {
            set in_net [$iterm getNet]
        } elseif {[$iterm isOutputSignal]} {
            set out_net [$iterm getNet]
        }
    }
    if {$in_net eq "" || $in_net eq "NULL" || $out_net eq "" || $out_net eq "NULL"} {
        utl::error FLW 964 "Buffer [$inst getName] is not connected on both sides."
    }
    set loads {}
    foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend loads $iterm
        }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $in_net
    }
    if {[$in_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$in_net getWire]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    return [llength $loads]
}

proc eco_extract {} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
}

set_mode func
eco_extract
utl::info FLW 967 [format "Before the ECO: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF and %.1f ps at FF in scan." \
    [worst_slack -max -scene slow] [worst_slack -min -scene fast] [worst_slack -min -scene scan_fast]]
set eco_ends {}
foreach path_end [find_timing_paths -path_delay max -scene slow -slack_max $eco_setup_margin \
                      -group_path_count 100000 -endpoint_path_count 1] {
    lappend eco_ends [get_full_name [get_property $path_end endpoint]]
}
utl::info FLW 960 "[llength $eco_ends] ends under the setup margin of $eco_setup_margin ps at SS."

global_route -start_incremental
set eco_removed 0
foreach end_name $eco_ends {
    set end_pin [get_pins -quiet $end_name]
    if {$end_pin eq ""} {
        set end_pin [get_ports $end_name]
    }
    while {1} {
        set path_end [lindex [find_timing_paths -to $end_pin -path_delay max -scene slow \
                                  -group_path_count 1 -endpoint_path_count 1] 0]
        set slack [get_property $path_end slack]
        if {$slack >= $eco_setup_margin} break
        # Hold buffers on the path, slowest first.
        set candidates {}
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {![regexp {^hold[0-9]+/[A-Z]+$} [get_full_name $pin]]} continue
            if {[get_property $pin direction] ne "output"} continue
            set cell [get_cells -of_objects $pin]
            if {![regexp {^(BUF|HB)[^_]*_ASAP7_75t_(L|SL)$} [get_property $cell ref_name]]} continue
            if {[llength [get_ports -quiet -of_objects [get_nets -of_objects $pin]]]} continue
            lappend candidates [list $cell $pin [eco_buffer_delay $path_end $pin]]
        }
        set taken ""
        foreach candidate [lsort -real -decreasing -index 2 $candidates] {
            lassign $candidate cell pin gain
            set keeps 1
            set worst 1e9
            foreach scene $eco_hold_scenes {
                set after [eco_hold_after $pin $scene]
                if {$after eq ""} continue
                set worst [expr {min($worst, $after)}]
                if {$after < $eco_hold_keep} {
                    set keeps 0
                    break
                }
            }
            if {$keeps} {
                set taken $candidate
                break
            }
        }
        if {$taken eq ""} break
        lassign $taken cell pin gain
        set name [get_full_name $cell]
        set master [get_property $cell ref_name]
        set loads [eco_remove_buffer $cell]
        incr eco_removed
        utl::info FLW 965 [format "%s: %s (%s, %d loads) taken out, %.1f ps at SS on a path at %.1f ps, hold left %.1f ps." \
            $end_name $name $master $loads $gain $slack $worst]
    }
}
global_route -end_incremental
utl::info FLW 966 "$eco_removed hold buffers taken out of paths under the setup margin."
if {$eco_removed} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt {*}$::arguments
    eco_extract
}
utl::info FLW 968 [format "After the ECO: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF and %.1f ps at FF in scan." \
    [worst_slack -max -scene slow] [worst_slack -min -scene fast] [worst_slack -min -scene scan_fast]]
