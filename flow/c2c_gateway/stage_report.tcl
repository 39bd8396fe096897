# SESSION
# Each corner has its own libraries, the typical one for the clock slew
# limit, and both modes are timed. The stage decides the parasitics:
# placement estimates after the tree, global routes after global routing,
# extraction once routed.
set kit $::env(GATEWAY_KIT)
set abstract $::env(LINK_ABSTRACT_DIR)
set corners {slow SS typ TT fast FF}
define_corners {*}[dict keys $corners]
dict for {corner tag} $corners {
    foreach file [lsort [glob $kit/lib/NLDM/asap7sc7p5t_*_LVT_${tag}_nldm_*.lib* \
                             $kit/lib/NLDM/asap7sc7p5t_*_SLVT_${tag}_nldm_*.lib*]] {
        if {![string match *FAKE* $file]} {
            read_liberty -corner $corner $file
        }
    }
    read_liberty -corner $corner $abstract/c2c_link_$corner.lib
}
read_db $::env(REPORT_DB)
set ::env(PLATFORM_DIR) $kit
source $kit/setRC.tcl
source $::env(GATEWAY_FLOW_DIR)/parasitics.tcl
set_wire_rc -clock -layer M5

# The parasitics come before the constraints, so that the register that
# each mode's port budgets count from is picked near the mean of the tree
# as extracted, and again after them, since loads that the constraints set
# are timed only once the parasitics are read again. With the reference
# picked on an unextracted tree, the report of a routed top read its CHI
# output ports at -36.9 ps at SS, against -3.5 ps in this order, and
# sign-off met them.
proc stage_parasitics {} {
    switch $::env(REPORT_STAGE) {
        cts { estimate_parasitics -placement }
        grt { estimate_parasitics -global_routing }
        default { extract_parasitics -ext_model_file $::env(GATEWAY_KIT)/rcx_patterns.rules -for_timing }
    }
}
stage_parasitics
set ::clock_tree_built 1
read_sdc -mode func $::env(GATEWAY_FUNC_SDC)
set_propagated_clock [all_clocks]
read_sdc -mode scan $::env(GATEWAY_SCAN_SDC)
set_propagated_clock [all_clocks]
foreach {corner tag} {slow SS fast FF} {
    set names [lmap library [get_libs "*_${tag}_* c2c_link_$corner"] {get_name $library}]
    define_scene scan_$corner -mode scan -liberty $names
}
set_mode func

stage_parasitics

set report [open $::env(REPORT_FILE) w]
puts $report "stage $::env(REPORT_STAGE)"

# SLACK
# Times in ps. The scan scenes add the shift paths and the scan ports.
foreach scene {slow fast typ scan_slow scan_fast} {
    puts $report [format "slack %-9s setup wns %8.1f tns %10.1f  hold wns %7.1f tns %9.1f" $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}

# MESH BUDGETS
# The functional outputs at SS against a register on the mesh side, whose
# clock shares none of the top's tree (mesh_budgets.tcl): the worst slack,
# the total and the count of failing outputs, then each failing output with
# its slack, worst first.
source $::env(GATEWAY_FLOW_DIR)/mesh_budgets.tcl
mesh_budgets_on
set mesh_worst [find_timing_paths -path_group clk_core_mesh -path_delay max -scene slow -group_path_count 1]
if {[llength $mesh_worst] != 1} {
    utl::error FLW 987 "No output path against the mesh budgets."
}
set mesh_total 0.0
set mesh_failing 0
set mesh_lines {}
foreach path_end [find_timing_paths -path_group clk_core_mesh -path_delay max -scene slow \
                      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set mesh_total [expr {$mesh_total + [get_property $path_end slack]}]
    incr mesh_failing
    lappend mesh_lines [format "mesh failing   %s slack %.1f" \
        [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
}
puts $report [format "mesh slow      setup wns %8.1f tns %10.1f  failing outputs %d" \
    [get_property [lindex $mesh_worst 0] slack] $mesh_total $mesh_failing]
foreach line $mesh_lines {
    puts $report $line
}
mesh_budgets_off

# CLOCK TREE
# Insertion delay and skew at the registers of each clock, at each corner.
# Macros, and so the links, are not registers here. Their clock pins are
# listed apart, with the latency that their timing views add inside.
# The first entry of each table, at the sharpest clock edge.
proc view_latency {file pin kind} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set start [string first "pin(\"$pin\")" $text]
    set at [string first $kind $text $start]
    regexp {values\("([0-9.eE+-]+)[,"]} [string range $text $at [expr {$at + 400}]] -> value
    return $value
}

foreach clock {clk_core clk_ring} {
    set sinks [::clock_arrival::sinks $clock]
    foreach corner {slow typ fast} {
        set times [dict values [dict get $sinks $corner]]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts $report [format "clock %-8s %-4s registers %5d  insertion %6.1f to %6.1f  mean %6.1f  skew %5.1f" \
            $clock $corner [llength $times] $low $high $mean [expr {$high - $low}]]
        foreach k {0 1 2 3 4 5} {
            with_output_to_variable text {report_arrival -scene $corner -digits 3 u_link$k/$clock}
            regexp {\^\) r ([0-9.-]+):([0-9.-]+)} $text -> early late
            set pin [expr {($early + $late) / 2}]
            set first [view_latency $abstract/c2c_link_$corner.lib $clock min_clock_tree_path]
            set last [view_latency $abstract/c2c_link_$corner.lib $clock max_clock_tree_path]
            puts $report [format "clock %-8s %-4s u_link%d pin %6.1f  inside %6.1f to %6.1f  latest register %+6.1f from the mean" \
                $clock $corner $k $pin $first $last [expr {$pin + $last - $mean}]]
        }
    }
}

# Registers on paths from and to the CHI, container and ring ports, against
# the mean arrival of their clock.
set port_registers {}
set ports [get_ports {chi* c2c* ring_*}]
foreach {side end} {-from endpoint -to startpoint} {
    foreach path [find_timing_paths $side $ports -path_delay max -scene slow -group_path_count 100000 -endpoint_path_count 1] {
        set cell [get_cells -quiet -of_objects [get_property $path $end]]
        if {$cell ne ""} {
            lappend port_registers [get_full_name $cell]
        }
    }
}
set port_registers [lsort -unique $port_registers]
foreach clock {clk_core clk_ring} {
    set sinks [::clock_arrival::sinks $clock]
    foreach corner {slow typ fast} {
        set times [dict get $sinks $corner]
        set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
        set worst 0.0
        set count 0
        dict for {pin time} $times {
            if {[get_full_name [get_cells -of_objects $pin]] in $port_registers} {
                set worst [expr {max($worst, abs($time - $mean))}]
                incr count
            }
        }
        puts $report [format "ports %-8s %-4s %4d registers on port paths, farthest %5.1f ps from the mean" $clock $corner $count $worst]
    }
}

# Clock slew at the register pins, the links' clock pins apart.
foreach scene {typ slow} {
    set registers 0.0
    set links 0.0
    foreach pin [all_registers -clock_pins] {
        with_output_to_variable text {report_slews -scenes $scene -digits 1 $pin}
        set worst [tcl::mathfunc::max {*}[regexp -all -inline {[0-9]+\.[0-9]} $text]]
        if {[string match u_link* [get_full_name $pin]]} {
            set links [expr {max($links, $worst)}]
        } else {
            set registers [expr {max($registers, $worst)}]
        }
    }
    puts $report [format "slew %-4s clock pins: registers %.1f ps, links %.1f ps" $scene $registers $links]
}

# PATHS BETWEEN THE TOP AND THE LINKS
foreach {kind delay} {setup max hold min} {
    foreach scene {slow fast} {
        set into [find_timing_paths -to [get_pins u_link*/* -filter "direction == input"] -path_delay $delay -scene $scene -group_path_count 1]
        set out [find_timing_paths -through [get_pins u_link*/* -filter "direction == output"] -path_delay $delay -scene $scene -group_path_count 1]
        puts $report [format "links %-5s %-4s into %7.1f  out of %7.1f" $kind $scene \
            [tcl::mathfunc::min {*}[lmap path $into {get_property $path slack}]] \
            [tcl::mathfunc::min {*}[lmap path $out {get_property $path slack}]]]
    }
}

with_output_to_variable text {report_checks -path_delay max -scene slow -group_path_count 10 -format end}
puts $report $text
with_output_to_variable text {report_checks -path_delay min -scene fast -group_path_count 10 -format end}
puts $report $text
with_output_to_variable text {report_checks -path_delay min -scene scan_fast -group_path_count 5 -format end}
puts $report $text
with_output_to_variable text {report_checks -path_delay max -scene slow -format full_clock_expanded -fields {slew cap fanout} -digits 1}
puts $report $text
close $report
