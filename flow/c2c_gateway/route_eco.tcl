# ECO: HOLD BUFFERS OFF NEAR-CRITICAL PATHS
# Hold repair never takes a buffer out once later steps have given its path
# its hold back. The last setup miss of the previous layout in sign-off ran
# through a buffer that drove its flop alone, with 36 ps of hold left at FF.
# Ends within the routed repair's setup margin at SS lose their hold
# buffers, slowest first, where every path through the buffer keeps the
# routed repair's hold margin at both corners in both modes without it.
#
# Paths from the CHI and container inputs get a wider setup margin. Flat
# timing counts their budgets from a register inside a partition, whose
# clock comes later than the top's own register nearest the mean, and on
# the layout of commit 0ad698b it read them 16 to 19 ps short of the
# flow's figure (-19.0 ps at SS on 5,137 ends), while sign-off read them
# 17 to 60 ps clear of hold at FF. So they lose hold buffers until 25 ps
# of setup is in hand at SS.
set eco_setup_margin 5.0
set eco_port_setup_margin 25.0
set eco_hold_keep 10.0
set eco_hold_scenes {slow fast scan_slow scan_fast}

# PORT HOLD AGAINST SIGN-OFF'S REFERENCE
# The flow counts each mode's input budgets from one register for both
# corners, the one nearest the mean at both together. Sign-off times the
# fast corner alone and counts from the register nearest the mean there.
# For this ECO the inputs' earliest arrival moves by the difference of the
# two early clock edges at FF, so that their hold is judged as sign-off
# judges it, with the common hold margin on top of that. It replaces the
# routed repair's port hold margin, and is set back before the
# constraints are written.
foreach mode {func scan} {
    set_mode $mode
    set scene [expr {$mode eq "func" ? "fast" : "scan_fast"}]
    set reference [lindex $::port_reference($mode) [expr {[lsearch -exact $::port_reference($mode) -reference_pin] + 1}]]
    lassign [clock_edge $reference $scene] early late
    set mean [mean_clock_arrival clk_core $scene]
    # The register nearest the mean has about the reference's ratio of
    # early to midway arrival.
    set port_min [expr {$early / (($early + $late) / 2.0) * $mean - $early}]
    set_input_delay {*}$::port_reference($mode) -min $port_min $port_inputs
    utl::info FLW 952 [format "Inputs in %s: reference %s at %.1f:%.1f ps in scene %s, mean %.1f ps, earliest arrival %+.1f ps." \
        $mode [get_full_name $reference] $early $late $scene $mean $port_min]
}
set_mode func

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

# The loads on the net of an output pin.
proc eco_load_count {out_pin} {
    return [llength [get_pins -quiet -of_objects [get_nets -of_objects $out_pin] -filter "direction == input"]]
}

proc eco_extract {} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
}

set_mode func
eco_extract
utl::info FLW 967 [format "Before the ECO: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF and %.1f ps at FF in scan." \
    [worst_slack -max -scene slow] [worst_slack -min -scene fast] [worst_slack -min -scene scan_fast]]
# The margin of a path: the wider one where it starts at an input port,
# whose name, unlike a pin's, has no hierarchy divider.
proc eco_margin {path_end} {
    if {[string first / [get_full_name [get_property $path_end startpoint]]] < 0} {
        return $::eco_port_setup_margin
    }
    return $::eco_setup_margin
}
set ::eco_port_setup_margin $eco_port_setup_margin
set ::eco_setup_margin $eco_setup_margin

set eco_ends {}
set eco_port_ends 0
foreach path_end [find_timing_paths -path_delay max -scene slow -slack_max $eco_port_setup_margin \
                      -group_path_count 100000 -endpoint_path_count 1] {
    set margin [eco_margin $path_end]
    if {[get_property $path_end slack] >= $margin} continue
    lappend eco_ends [get_full_name [get_property $path_end endpoint]]
    if {$margin == $eco_port_setup_margin} {
        incr eco_port_ends
    }
}
utl::info FLW 960 "[llength $eco_ends] ends under their setup margin at SS, $eco_port_ends of them on paths from input ports (margins $eco_setup_margin and $eco_port_setup_margin ps)."

global_route -start_incremental
set eco_removed 0
# Every buffer taken out, one line each, beside the route's reports; the
# log shows only the first thousand.
set eco_report [open $::env(REPORTS_DIR)/5_route_eco.txt w]
puts $eco_report "end\tbuffer\tmaster\tgain_ps\tslack_before_ps\thold_left_ps"
foreach end_name $eco_ends {
    set end_pin [get_pins -quiet $end_name]
    if {$end_pin eq ""} {
        set end_pin [get_ports $end_name]
    }
    while {1} {
        set path_end [lindex [find_timing_paths -to $end_pin -path_delay max -scene slow \
                                  -group_path_count 1 -endpoint_path_count 1] 0]
        set slack [get_property $path_end slack]
        if {$slack >= [eco_margin $path_end]} break
        # Hold buffers on the path, slowest first.
        set candidates {}
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {![regexp {^hold[0-9]+/[A-Z]+$} [get_full_name $pin]]} continue
            if {[get_property $pin direction] ne "output"} continue
            set cell [get_cells -of_objects $pin]
            if {![regexp {^(BUF|HB)[^_]*_ASAP7_75t_(L|SL)$} [get_property $cell ref_name]]} continue
            if {[llength [get_ports -quiet -of_objects [get_nets -of_objects $pin]]]} continue
            # Only a buffer with one load: the loads of a wider one would
            # join its driver's net. On a trial of this ECO a BUFx2 with 11
            # loads went, and its HB1xp67 driver then took 99 ps at SS on
            # the ten paths beside the one that gained.
            if {[eco_load_count $pin] != 1} continue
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
        puts $eco_report [format "%s\t%s\t%s\t%.1f\t%.1f\t%.1f" $end_name $name $master $gain $slack $worst]
        utl::info FLW 965 [format "%s: %s (%s, %d loads) taken out, %.1f ps at SS on a path at %.1f ps, hold left %.1f ps." \
            $end_name $name $master $loads $gain $slack $worst]
    }
}
close $eco_report
global_route -end_incremental
utl::info FLW 966 "$eco_removed hold buffers taken out of paths under the setup margin."
if {$eco_removed} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt {*}$::arguments
    eco_extract
}

# ECO: SLVT TWINS ON THE PATHS THAT STAY SHORT
# Some input paths keep no hold buffer that may go: an input buffer that
# a hold repair sized down to a delay cell, or a hold buffer that feeds a
# fan-out tree. On the trial without this step flat timing still read
# -17.1 ps on 329 such ends (chi2_tx_dat_flit[307] through an HB1xp67 input
# buffer and an AO221). Each end that stays under its margin at SS, on the
# routed extraction, has the LVT cells of its path swapped for their SLVT
# twins, slowest first. A twin has the same footprint and pins, so the
# wires stay. A swap is taken back where a path through the cell then
# keeps less than the hold margin in any scene, or the end gains nothing.
# Capture flops stay LVT here: on a trial that swapped them as well, flat
# timing gained 2.7 ps of setup and read CHI outputs from those flops 2.7 ps
# short of hold at FF, since its reference register comes later.
proc eco_hold_through {out_pin scene} {
    set paths [find_timing_paths -through $out_pin -path_delay min -scene $scene \
                   -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}

set eco_swapped 0
set eco_vt_report [open $::env(REPORTS_DIR)/5_route_eco_vt.txt w]
puts $eco_vt_report "end\tcell\tfrom\tto\tslack_before_ps\tslack_after_ps\thold_left_ps"
set eco_vt_ends {}
foreach path_end [find_timing_paths -path_delay max -scene slow -slack_max $eco_port_setup_margin \
                      -group_path_count 100000 -endpoint_path_count 1] {
    if {[get_property $path_end slack] < [eco_margin $path_end]} {
        lappend eco_vt_ends [get_full_name [get_property $path_end endpoint]]
    }
}
utl::info FLW 953 "[llength $eco_vt_ends] ends still under their setup margin at SS after the buffers went."
set block [ord::get_db_block]
foreach end_name $eco_vt_ends {
    set end_pin [get_pins -quiet $end_name]
    if {$end_pin eq ""} {
        set end_pin [get_ports $end_name]
    }
    set tried {}
    while {1} {
        set path_end [lindex [find_timing_paths -to $end_pin -path_delay max -scene slow \
                                  -group_path_count 1 -endpoint_path_count 1] 0]
        set slack [get_property $path_end slack]
        if {$slack >= [eco_margin $path_end]} break
        # LVT cells of the data path with an SLVT twin, registers and clock
        # gates aside, slowest first.
        set candidates {}
        set previous ""
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            set delay [expr {$previous eq "" ? 0.0 : $arrival - $previous}]
            set previous $arrival
            if {[get_property $pin direction] ne "output"} continue
            if {[llength [get_ports -quiet [get_full_name $pin]]]} continue
            set cell [get_cells -of_objects $pin]
            set name [get_full_name $cell]
            if {$name in $tried} continue
            if {![regexp {^(.+)_ASAP7_75t_L$} [get_property $cell ref_name] -> base]} continue
            if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $base]} continue
            if {[[ord::get_db] findMaster ${base}_ASAP7_75t_SL] eq "NULL"} continue
            lappend candidates [list $cell $pin $delay $base]
        }
        set taken 0
        foreach candidate [lsort -real -decreasing -index 2 $candidates] {
            lassign $candidate cell pin delay base
            set name [get_full_name $cell]
            lappend tried $name
            set inst [sta::sta_to_db_inst $cell]
            $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
            set after [get_property [lindex [find_timing_paths -to $end_pin -path_delay max -scene slow \
                                                 -group_path_count 1 -endpoint_path_count 1] 0] slack]
            set worst 1e9
            foreach scene $eco_hold_scenes {
                set hold [eco_hold_through $pin $scene]
                if {$hold ne ""} {
                    set worst [expr {min($worst, $hold)}]
                }
            }
            if {$after > $slack && $worst >= $eco_hold_keep} {
                incr eco_swapped
                set taken 1
                puts $eco_vt_report [format "%s\t%s\t%s\t%s\t%.1f\t%.1f\t%.1f" $end_name $name \
                    ${base}_ASAP7_75t_L ${base}_ASAP7_75t_SL $slack $after $worst]
                break
            }
            $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
        }
        if {!$taken} break
    }
}
close $eco_vt_report
utl::info FLW 954 "$eco_swapped cells on those paths now SLVT."

utl::info FLW 968 [format "After the ECO: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF and %.1f ps at FF in scan." \
    [worst_slack -max -scene slow] [worst_slack -min -scene fast] [worst_slack -min -scene scan_fast]]
