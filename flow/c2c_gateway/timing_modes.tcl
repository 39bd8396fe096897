# TIMING MODES
# The functional and the scan constraints are read as two modes, each timed
# at the slow and the fast corner, so that every repair sees both. The scan
# mode adds the hold checks of the shift paths under scan_en high, including
# those from the scan ports, which the functional mode cuts. The port budgets
# count from the mean clock arrival of the standing tree; the clock and the
# reference register that each mode's SDC chose for clk_core are kept for the
# routed repair.
set ::clock_tree_built 1
read_sdc -mode func $::env(GATEWAY_FUNC_SDC)
set_propagated_clock [all_clocks]
set ::port_reference(func) $::core_outside
read_sdc -mode scan $::env(GATEWAY_SCAN_SDC)
set_propagated_clock [all_clocks]
set ::port_reference(scan) $::core_outside

set corner_libraries {slow {} fast {}}
foreach library [get_libs *] {
    set name [get_name $library]
    if {[string match *_SS_* $name] || $name eq "c2c_link_slow"} {
        dict lappend corner_libraries slow $name
    } elseif {[string match *_FF_* $name] || $name eq "c2c_link_fast"} {
        dict lappend corner_libraries fast $name
    }
}
foreach corner {slow fast} {
    define_scene scan_$corner -mode scan -liberty [dict get $corner_libraries $corner]
}

source $::env(GATEWAY_ROOT)/tools/hooks/top_repair_reach.tcl

# The flow writes the constraints of the mode of commands.
set_mode func

source $::env(GATEWAY_FLOW_DIR)/mesh_budgets.tcl
