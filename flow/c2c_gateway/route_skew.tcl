# USEFUL SKEW AT THE LAST SETUP MISSES
# With SLVT in every repair and SLVT capture flops, the last setup misses
# of the routed top were CHI ready inputs into the receive slice of port 0:
# -12.4 ps on the flow's extraction and -5.9 ps in sign-off (14 ends). Their
# registers are clocked between 4 ps before and 12 ps after the mean
# arrival, with 58 ps or more in hand on the paths that they launch and
# 20 ps or more of hold at FF (sign-off's extraction of that layout). The
# port budgets count from the mean, and sign-off holds the registers on
# port paths within 5% of the period (34.5 ps) of it at every corner.
#
# Each leaf clock buffer of such registers gets a delay buffer beside it,
# ahead of its input, which clocks all its registers later and leaves the
# slew at its loads as it was. A leaf is taken only if every load is a
# flop's clock pin. Of BUFx2, BUFx3, BUFx4 and BUFx4f, the one with the
# least delay that covers the leaf's worst miss on the flow's extraction is
# taken (no guard beyond it: sign-off read these ends 4 to 6 ps better than
# the flow on each of three layouts), if it keeps every load within 28 ps
# of the mean at both corners, leaves 15 ps in hand on the paths that its
# registers launch and 10 ps of hold at FF, and keeps the clock slew at the
# loads within 65 ps at SS (sign-off's limit is 60 ps at the typical
# corner, about a fifth lower). Otherwise the buffer is taken out again.
# The new buffers are legalized, their nets and the leaves' parent nets are
# routed again, and the second routed repair then mends the hold that the
# later clocks take.
set skew_window 28.0
set skew_guard 0.0
set skew_launch_keep 15.0
set skew_hold_keep 10.0
set skew_slew 65.0
set skew_cells {BUFx2 BUFx3 BUFx4 BUFx4f}

# Early and late arrival of the rising clock edge at a pin.
proc clock_edge {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {![regexp {\^\) r ([0-9.-]+):([0-9.-]+)} $text -> early late]} {
        utl::error FLW 972 "No arrival at [get_full_name $pin] in scene $scene."
    }
    return [list $early $late]
}

# The worst slew at a list of pins in a scene.
proc worst_slew {pins scene} {
    set worst 0.0
    foreach pin $pins {
        with_output_to_variable text {report_slews -scenes $scene -digits 1 $pin}
        set values [regexp -all -inline {[0-9]+\.[0-9]} $text]
        if {[llength $values] == 0} {
            utl::error FLW 973 "No slew at [get_full_name $pin] in scene $scene."
        }
        set worst [expr {max($worst, [tcl::mathfunc::max {*}$values])}]
    }
    return $worst
}

# Timer objects: the pin of a cell by its library pin name. Cells are found
# in the timer and mapped to the database by object, since the two spell
# the flat names with brackets differently.
proc cell_pin {cell name} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq $name} {
            return $pin
        }
    }
    utl::error FLW 974 "[get_full_name $cell] has no pin $name."
}

proc db_inst {cell} {
    return [sta::sta_to_db_inst $cell]
}

set_mode func
set block [ord::get_db_block]
set db [ord::get_db]

# Leaves of the registers that miss setup at SS, with their worst miss.
set leaves [dict create]
set leaf_cells [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max 0 -scene slow] {
    set endpoint [get_property $path_end endpoint]
    if {[get_property $endpoint lib_pin_name] ne "D"} continue
    set cell [get_cells -of_objects $endpoint]
    set clock_net [get_nets -quiet -of_objects [cell_pin $cell CLK]]
    if {$clock_net eq ""} continue
    set drivers [get_pins -quiet -of_objects $clock_net -filter "direction == output"]
    if {[llength $drivers] != 1} continue
    set leaf_cell [get_cells -of_objects $drivers]
    set leaf [get_full_name $leaf_cell]
    set slack [get_property $path_end slack]
    if {![dict exists $leaves $leaf] || $slack < [dict get $leaves $leaf]} {
        dict set leaves $leaf $slack
        dict set leaf_cells $leaf $leaf_cell
    }
}

# Each register's distance from the mean arrival of clk_core's registers at
# each corner, as the flow's route report counts it.
set arrivals [::clock_arrival::sinks clk_core]
set offsets [dict create]
foreach corner {slow fast} {
    if {![dict exists $arrivals $corner]} {
        utl::error FLW 975 "No clock arrivals of clk_core at the $corner corner."
    }
    set times [dict get $arrivals $corner]
    set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
    dict for {pin time} $times {
        dict set offsets $corner [get_full_name [get_cells -of_objects $pin]] [expr {$time - $mean}]
    }
}

global_route -start_incremental
set exchanged {}
foreach leaf [lsort [dict keys $leaves]] {
    set leaf_cell [dict get $leaf_cells $leaf]
    set inst [db_inst $leaf_cell]
    set master [$inst getMaster]
    if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(L|SL)$} [$master getName] -> size vt]} continue
    set registers {}
    set loads [get_pins -of_objects [get_nets -of_objects [cell_pin $leaf_cell Y]] -filter "direction == input"]
    foreach load [get_pins -of_objects [get_nets -of_objects [cell_pin $leaf_cell Y]] -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[get_property $load lib_pin_name] ne "CLK" || ![string match SDF* [get_property $cell ref_name]]} {
            set registers {}
            break
        }
        lappend registers $cell
    }
    if {[llength $registers] == 0} continue

    set needed [expr {$skew_guard - [dict get $leaves $leaf]}]
    set launch_room 1e9
    set hold_room 1e9
    set window_room [dict create]
    set probe ""
    foreach cell $registers {
        set register [get_full_name $cell]
        set launch_room [expr {min($launch_room, [get_property [cell_pin $cell QN] slack_max] - $skew_launch_keep)}]
        set hold_room [expr {min($hold_room, [get_property [cell_pin $cell D] slack_min] - $skew_hold_keep)}]
        if {$probe eq ""} {
            set probe [cell_pin $cell CLK]
        }
        foreach corner {slow fast} {
            if {![dict exists $offsets $corner $register]} {
                utl::error FLW 976 "No clock arrival of $register at the $corner corner."
            }
            set room [expr {$skew_window - [dict get $offsets $corner $register]}]
            if {![dict exists $window_room $corner] || $room < [dict get $window_room $corner]} {
                dict set window_room $corner $room
            }
        }
    }
    lassign [clock_edge $probe slow] early_slow late_slow
    lassign [clock_edge $probe fast] early_fast late_fast
    # A delay buffer beside the leaf, ahead of its input.
    set leaf_input [$inst findITerm A]
    set parent_net [$leaf_input getNet]
    set unit [$block getDbUnitsPerMicron]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_$vt -load_pins [cell_pin $leaf_cell A] \
        -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]] \
        -buffer_name skew_delay -net_name skew_delay
    set delay_net [$leaf_input getNet]
    set buffer [[$delay_net getFirstOutput] getInst]
    set taken ""
    set taken_gain 0.0
    foreach cell $skew_cells {
        set master_try [$db findMaster ${cell}_ASAP7_75t_$vt]
        if {$master_try eq "NULL"} {
            utl::error FLW 971 "No cell ${cell}_ASAP7_75t_$vt."
        }
        $buffer swapMaster $master_try
        lassign [clock_edge $probe slow] early late
        set gain [expr {$early - $early_slow}]
        set later_slow [expr {$late - $late_slow}]
        set later_fast [expr {[lindex [clock_edge $probe fast] 1] - $late_fast}]
        set slew [worst_slew $loads slow]
        if {$gain >= $needed && $slew <= $skew_slew && $later_slow <= $launch_room && $later_fast <= $hold_room
                && $later_slow <= [dict get $window_room slow] && $later_fast <= [dict get $window_room fast]
                && ($taken eq "" || $gain < $taken_gain)} {
            set taken $master_try
            set taken_gain $gain
            set taken_text [format "%s: %s ahead of %d registers, %.1f ps later at SS and %.1f ps at FF for a miss of %.1f ps, clock slew %.1f ps at SS" \
                $leaf $cell [llength $registers] $later_slow $later_fast [expr {-[dict get $leaves $leaf]}] $slew]
        }
    }
    if {$taken eq ""} {
        $leaf_input disconnect
        $leaf_input connect $parent_net
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $delay_net
        utl::info FLW 977 "Leaf $leaf left as it was: no delay buffer covers its miss within the limits."
        continue
    }
    $buffer swapMaster $taken
    utl::info FLW 978 "Leaf $taken_text."
    lappend exchanged $buffer
    if {[$parent_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$parent_net getWire]
    }
}
detailed_placement
global_route -end_incremental
utl::info FLW 979 "[llength $exchanged] of [dict size $leaves] leaves of late registers given a delay buffer."
if {[llength $exchanged]} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_skew_drc.rpt {*}$::arguments
}
set_mode scan
