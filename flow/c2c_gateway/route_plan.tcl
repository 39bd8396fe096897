# FLAT TIMING'S SKEW PLAN
# Flat timing counts the input budgets from the register nearest the mean
# arrival of every register, which stands inside a partition and is clocked
# about 20 ps later than the top's own reference. It read CHI ready inputs
# into their receive slices up to 12.7 ps short of setup at SS on the
# layout of commit 73baa19, where the flow read them at +3.1 ps and
# sign-off at +5.5 ps or more (record Useful skew for flat timing).
#
# The plan (flow/c2c_gateway/flat_skew.tsv, made by make flat-skew-plan from
# flat timing of the layout routed without this step) lists each leaf clock
# buffer of the top whose registers' input paths read less than 3 ps in
# flat timing, with the gain that they need and, from flat timing, the
# least setup slack at SS of the paths that the leaf's registers launch and
# their least hold slack at FF in either mode. Each such leaf gets a delay
# buffer beside it, ahead of its input, which clocks all its registers
# later and leaves the slew at its loads as it was. Of BUFx2, BUFx3, BUFx4,
# BUFx4f, BUFx5 and BUFx6f in LVT and SLVT, the least delay that covers
# the need is taken, or else the largest that the limits allow:
#   - the paths that the registers launch keep 5 ps of setup in flat timing
#     and 2 ps at SS in the flow, which also counts the outputs from the
#     register on the mesh side (mesh_budgets.tcl, on for this step). Flat
#     timing reads them from its later reference and so far clear. The
#     step's later clock read 0.5 to 1.2 ps above the route report's on the
#     leaves of the layout of commit 75aba45;
#   - their data and scan inputs keep 5 ps of hold at FF in flat timing, and
#     10 ps in the flow, whose extraction sign-off read up to 5.4 ps short
#     at FF on input paths;
#   - every register stays within 28 ps of the mean arrival at SS and FF
#     (sign-off holds registers on port paths within 34.5 ps);
#   - the clock slew at the registers stays within 65 ps at SS.
# A leaf that is no buffer (a clock gate), or clocks more than flops, is
# left as it is. The new
# buffers are legalized, their nets and the leaves' input nets are routed
# again, and each leaf is listed in 5_route_plan.txt.
set plan_window 28.0
set plan_launch_keep 5.0
set plan_mesh_keep 2.0
set plan_flat_hold_keep 5.0
set plan_hold_keep 10.0
set plan_slew 65.0
set plan_cells {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f}
set plan_flavors {L SL}

proc plan_pin {cell name} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq $name} {
            return $pin
        }
    }
    utl::error FLW 955 "[get_full_name $cell] has no pin $name."
}

# The least setup slack in the flow of the paths that a register launches.
proc plan_launch_slack {cell} {
    set slack 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set slack [expr {min($slack, [get_property $pin slack_max])}]
    }
    return $slack
}

# Early and late arrival of the rising clock edge at a pin.
proc plan_edge {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {![regexp {\^\) r ([0-9.-]+):([0-9.-]+)} $text -> early late]} {
        utl::error FLW 956 "No arrival at [get_full_name $pin] in scene $scene."
    }
    return [list $early $late]
}

# The worst slew at a list of pins in a scene.
proc plan_worst_slew {pins scene} {
    set worst 0.0
    foreach pin $pins {
        with_output_to_variable text {report_slews -scenes $scene -digits 1 $pin}
        set values [regexp -all -inline {[0-9]+\.[0-9]} $text]
        if {[llength $values] == 0} {
            utl::error FLW 957 "No slew at [get_full_name $pin] in scene $scene."
        }
        set worst [expr {max($worst, [tcl::mathfunc::max {*}$values])}]
    }
    return $worst
}

set block [ord::get_db_block]
set db [ord::get_db]
set plan_report [open $::env(REPORTS_DIR)/5_route_plan.txt w]
puts $plan_report "leaf\tcell\tregisters\tneed_ps\tlater_ss_ps\tlater_ff_ps\tslew_ps\tnote"

# THE PLAN
# leaf -> {registers need launch hold}
set plan [dict create]
set plan_in [open $skew_plan]
set header ""
while {[gets $plan_in line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    set fields [split $line \t]
    if {$header eq ""} {
        set header $fields
        if {$header ne {leaf registers need_ps launch_setup_ps hold_ps}} {
            utl::error FLW 958 "The skew plan $skew_plan has the columns $header."
        }
        continue
    }
    if {[llength $fields] != 5 || ![string is integer -strict [lindex $fields 1]]
            || ![string is double -strict [lindex $fields 2]] || ![string is double -strict [lindex $fields 3]]
            || ![string is double -strict [lindex $fields 4]]} {
        utl::error FLW 959 "Unparsed line in the skew plan: $line"
    }
    dict set plan [lindex $fields 0] [lrange $fields 1 end]
}
close $plan_in
if {$header eq "" || [dict size $plan] == 0} {
    utl::error FLW 988 "The skew plan $skew_plan lists no leaf."
}

# Each register's distance from the mean arrival at each corner.
set_mode func
if {[llength [get_clocks -quiet clk_core_mesh]] != 1} {
    utl::error FLW 984 "The skew plan needs the mesh budgets on."
}
set arrivals [::clock_arrival::sinks clk_core]
set offsets [dict create]
foreach corner {slow fast} {
    if {![dict exists $arrivals $corner]} {
        utl::error FLW 989 "No clock arrivals of clk_core at the $corner corner."
    }
    set times [dict get $arrivals $corner]
    set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
    dict for {pin time} $times {
        dict set offsets $corner [get_full_name [get_cells -of_objects $pin]] [expr {$time - $mean}]
    }
}

global_route -start_incremental
set unit [$block getDbUnitsPerMicron]
set buffered 0
foreach leaf [lsort [dict keys $plan]] {
    lassign [dict get $plan $leaf] planned need launch hold
    set leaf_cell [get_cells -quiet $leaf]
    if {[llength $leaf_cell] != 1} {
        utl::error FLW 990 "The skew plan names the leaf $leaf, which this layout does not have."
    }
    set leaf_inst [sta::sta_to_db_inst $leaf_cell]
    if {![regexp {^BUFx} [[$leaf_inst getMaster] getName]]} {
        utl::info FLW 913 "Leaf $leaf left as it is: it is no buffer."
        puts $plan_report [format "%s\t-\t%d\t%.1f\t-\t-\t-\tno buffer" $leaf $planned $need]
        continue
    }
    set leaf_out [get_pins -of_objects $leaf_cell -filter "direction == output"]
    set loads [get_pins -of_objects [get_nets -of_objects $leaf_out] -filter "direction == input"]
    set clock_loads [llength [lsearch -all [lmap load $loads {get_property $load lib_pin_name}] CLK]]
    if {$clock_loads != $planned} {
        utl::error FLW 906 "The skew plan gives $leaf $planned registers, this layout $clock_loads."
    }
    # Rooms at SS and FF: the plan's, the flow's launch and hold, the window.
    set room_ss [expr {$launch - $plan_launch_keep}]
    set room_ff [expr {$hold - $plan_flat_hold_keep}]
    set flops 1
    foreach load $loads {
        set cell [get_cells -of_objects $load]
        set name [get_full_name $cell]
        if {[get_property $load lib_pin_name] ne "CLK" || ![string match SDF* [get_property $cell ref_name]]} {
            set flops 0
            break
        }
        foreach corner {slow fast} {
            if {![dict exists $offsets $corner $name]} {
                utl::error FLW 907 "No clock arrival of $name at the $corner corner."
            }
        }
        set flow_hold [get_property [plan_pin $cell D] slack_min]
        set_mode scan
        set flow_hold [expr {min($flow_hold, [get_property [plan_pin $cell SI] slack_min])}]
        set_mode func
        set room_ss [expr {min($room_ss, $plan_window - [dict get $offsets slow $name],
                               [plan_launch_slack $cell] - $plan_mesh_keep)}]
        set room_ff [expr {min($room_ff, $flow_hold - $plan_hold_keep, $plan_window - [dict get $offsets fast $name])}]
    }
    if {!$flops} {
        utl::info FLW 913 "Leaf $leaf left as it is: it clocks more than flops."
        puts $plan_report [format "%s\t-\t%d\t%.1f\t-\t-\t-\tnot only flops" $leaf $planned $need]
        continue
    }
    set probe [plan_pin [get_cells -of_objects [lindex $loads 0]] CLK]
    lassign [plan_edge $probe slow] early_slow late_slow
    set late_fast [lindex [plan_edge $probe fast] 1]

    # A delay buffer beside the leaf, ahead of its input.
    set leaf_input [$leaf_inst findITerm A]
    if {$leaf_input eq "NULL"} {
        utl::error FLW 908 "Leaf $leaf has no input A."
    }
    set parent_net [$leaf_input getNet]
    lassign [$leaf_inst getLocation] x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [plan_pin $leaf_cell A] \
        -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]] \
        -buffer_name skew_plan -net_name skew_plan
    set delay_net [$leaf_input getNet]
    set buffer [[$delay_net getFirstOutput] getInst]

    set taken ""
    set taken_gain 0.0
    set taken_covers 0
    foreach cell_name $plan_cells {
        foreach flavor $plan_flavors {
            set master [$db findMaster ${cell_name}_ASAP7_75t_$flavor]
            if {$master eq "NULL"} {
                utl::error FLW 909 "No cell ${cell_name}_ASAP7_75t_$flavor."
            }
            $buffer swapMaster $master
            lassign [plan_edge $probe slow] early late
            set gain [expr {$early - $early_slow}]
            set later_slow [expr {$late - $late_slow}]
            set later_fast [expr {[lindex [plan_edge $probe fast] 1] - $late_fast}]
            set slew [plan_worst_slew $loads slow]
            if {$slew > $plan_slew || $later_slow > $room_ss || $later_fast > $room_ff || $gain <= 0} continue
            set covers [expr {$gain >= $need}]
            if {$covers ? (!$taken_covers || $gain < $taken_gain)
                        : (!$taken_covers && ($taken eq "" || $gain > $taken_gain))} {
                set taken $master
                set taken_gain $gain
                set taken_covers $covers
                set taken_row [list ${cell_name}_$flavor $later_slow $later_fast $slew]
            }
        }
    }
    if {$taken eq ""} {
        $leaf_input disconnect
        $leaf_input connect $parent_net
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $delay_net
        utl::info FLW 913 [format "Leaf %s left as it is: no delay fits (room %.1f ps at SS, %.1f ps at FF)." \
            $leaf $room_ss $room_ff]
        puts $plan_report [format "%s\t-\t%d\t%.1f\t-\t-\t-\troom %.1f ps at SS, %.1f ps at FF" \
            $leaf $planned $need $room_ss $room_ff]
        continue
    }
    $buffer swapMaster $taken
    lassign $taken_row cell_name later_slow later_fast slew
    utl::info FLW 914 [format "Leaf %s: %s ahead of %d registers, %.1f ps later at SS and %.1f ps at FF for a need of %.1f ps, clock slew %.1f ps at SS." \
        $leaf $cell_name $planned $later_slow $later_fast $need $slew]
    puts $plan_report [format "%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%s" $leaf $cell_name $planned $need \
        $later_slow $later_fast $slew [expr {$taken_covers ? "covers" : "partly"}]]
    incr buffered
    if {[$parent_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$parent_net getWire]
    }
}
close $plan_report
detailed_placement
global_route -end_incremental
utl::info FLW 915 "$buffered of [dict size $plan] leaves in the skew plan given a delay buffer."
if {$buffered} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_plan_drc.rpt {*}$::arguments
}
set_mode scan
