# SKEW PLAN: ONE CORNER OF FLAT TIMING
# Sourced by flat_timing.tcl after its checks, in the same session. For each
# leaf clock buffer of the top that clocks a register on a path from an
# input port, it writes one line: the number of registers that it clocks,
# the worst setup slack of the input paths into them and the least setup
# slack of the paths that they launch (both meaningful at SS), and their
# least hold slack at their data and scan inputs (meaningful at FF).
# skew_plan.py joins the sessions into the plan that the top's routed skew
# step reads (flow/c2c_gateway/route_plan.tcl). Times are in ps.
set plan_file [open $::env(FLAT_PLAN_OUT) w]
puts $plan_file "# mode $::env(FLAT_MODE) corner $::env(FLAT_CORNER)"

proc plan_pin {cell name} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq $name} {
            return $pin
        }
    }
    return ""
}

proc plan_leaf {register} {
    set clock_pin [plan_pin $register CLK]
    if {$clock_pin eq ""} {
        error "[get_full_name $register] has no CLK pin"
    }
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
    if {[llength $drivers] != 1} {
        error "the clock net of [get_full_name $register] has [llength $drivers] drivers"
    }
    return [get_cells -of_objects $drivers]
}

# The least slack property of a cell's pins among the names given.
proc plan_least {cell names property} {
    set least 1e6
    foreach name $names {
        set pin [plan_pin $cell $name]
        if {$pin eq ""} continue
        set slack [get_property $pin $property]
        if {$slack ne "" && $slack < $least} {
            set least $slack
        }
    }
    return $least
}

# Leaves of the top's registers (not a partition's) at the end of a path
# from an input port in this mode, with the worst slack of those paths.
set partition_pattern {^u_link[0-9]+/}
set leaves [dict create]
set worst_input [dict create]
foreach path_end [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max 1e6] {
    set endpoint [get_property $path_end endpoint]
    set name [get_full_name $endpoint]
    if {[regexp $partition_pattern $name]} continue
    if {[llength [get_ports -quiet $name]]} continue
    if {[get_property $endpoint lib_pin_name] ni {D SI}} continue
    set leaf_cell [plan_leaf [get_cells -of_objects $endpoint]]
    set leaf [get_full_name $leaf_cell]
    set slack [get_property $path_end slack]
    if {![dict exists $worst_input $leaf] || $slack < [dict get $worst_input $leaf]} {
        dict set worst_input $leaf $slack
    }
    dict set leaves $leaf $leaf_cell
}

# Every register that the leaf clocks counts for the launch and hold slack.
puts $plan_file "leaf\tregisters\tinput_setup\tlaunch_setup\thold"
foreach leaf [lsort [dict keys $leaves]] {
    set outputs [get_pins -of_objects [dict get $leaves $leaf] -filter "direction == output"]
    set registers 0
    set launch 1e6
    set hold 1e6
    foreach load [get_pins -of_objects [get_nets -of_objects $outputs] -filter "direction == input"] {
        if {[get_property $load lib_pin_name] ne "CLK"} continue
        set cell [get_cells -of_objects $load]
        incr registers
        set launch [expr {min($launch, [plan_least $cell {Q QN} slack_max])}]
        set hold [expr {min($hold, [plan_least $cell {D SI} slack_min])}]
    }
    puts $plan_file [format "%s\t%d\t%.2f\t%.2f\t%.2f" $leaf $registers [dict get $worst_input $leaf] $launch $hold]
}
close $plan_file
note plan $::env(FLAT_PLAN_OUT) [dict size $leaves]
