# ROUTED REPAIR
# Hold repair on global routes keeps 40 ps of setup in hand, which left hold
# misses of up to 12 ps after detailed routing, and setup missed by about
# 40 ps on the CHI port legs. Both are repaired on the routed database, with
# the two modes of the route gate still loaded.

# PORT HOLD MARGIN
# Sign-off times each corner on its own, so at FF it takes the input budget
# from the register nearest the mean arrival at FF, and its own extraction
# puts the capture clocks later. On the layout of commit b682f8b it read
# -2.4 ps of hold at FF on chi1_tx_snp_valid, where the flow read +10.4 ps,
# and 362 CHI input endpoints had less than 9 ps. For this repair alone the
# CHI and container inputs may arrive 10 ps earlier than their budget; the
# budget is restored before the constraints are written. The margin adds
# hold delay on input paths only, where the register-to-register paths keep
# the common 10 ps.
set port_hold_margin 10
set port_inputs [get_ports {chi*_tx_*_valid chi*_tx_*_flit* chi*_rx_*_ready c2c*_rx_* c2c*_link_up}]
foreach mode {func scan} {
    set_mode $mode
    set_input_delay {*}$::port_reference($mode) -min [expr {-$port_hold_margin}] $port_inputs
}

# MESH BUDGETS
# The repairs on the routed database work to the mesh budgets as well
# (mesh_budgets.tcl), from the mean arrival of the extracted tree. On
# global routes the mean read 645 ps where extraction gave 606 ps, which
# left the budgets 39 ps short of their purpose (record Top setup closure,
# section Outputs against a register on the mesh side).
source $::env(GATEWAY_ROOT)/tools/hooks/top_routed_extract.tcl
mesh_budgets_on

source $::env(GATEWAY_ROOT)/tools/hooks/top_routed_repair.tcl

# SLVT CAPTURE FLOPS
# Every repair may use SLVT, but none sizes a register, and the last setup
# misses of the layout of this flow without this step were CHI ready inputs
# into LVT flops of the receive slices (-14.6 ps on the flow's extraction,
# -8.2 ps in sign-off).
# The SLVT twin of an SDFH flop has the same footprint and pins, about 4 ps
# less setup time and 10 ps less clock-to-output at SS. Each flop whose D
# pin misses setup at SS gets its twin, on the routed repair's extraction,
# and the second routed repair mends the hold that this takes.
set block [ord::get_db_block]
set swapped 0
set_mode func
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max 0 -scene slow] {
    set cells [get_cells -quiet -of_objects [get_property $path_end endpoint]]
    if {[llength $cells] != 1} continue
    set inst [$block findInst [get_full_name $cells]]
    if {$inst eq "NULL"} continue
    if {![regexp {^(SDFH[^_]*)_ASAP7_75t_L$} [[$inst getMaster] getName] -> base]} continue
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$twin eq "NULL"} {
        utl::error FLW 997 "No SLVT twin of ${base}_ASAP7_75t_L."
    }
    $inst swapMaster $twin
    incr swapped
}
utl::info FLW 999 "$swapped capture flops that missed setup at SS now SLVT."
set_mode scan

source $::env(GATEWAY_FLOW_DIR)/route_skew.tcl

source $::env(GATEWAY_ROOT)/tools/hooks/top_routed_finish.tcl

source $::env(GATEWAY_FLOW_DIR)/route_eco.tcl

# FLAT TIMING'S PLAN
# Registers that flat timing of the layout without this step reads short of
# setup on input paths are clocked later (route_plan.tcl). GATEWAY_SKEW_PLAN
# empty leaves the step out, as for making the plan.
if {$::env(GATEWAY_SKEW_PLAN) ne ""} {
    set skew_plan $::env(GATEWAY_SKEW_PLAN)
    source $::env(GATEWAY_FLOW_DIR)/route_plan.tcl
}

set slvt_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
        incr slvt_count
    }
}
utl::info FLW 998 "$slvt_count SLVT cells after the routed repair."

mesh_budgets_off
foreach mode {func scan} {
    set_mode $mode
    set_input_delay {*}$::port_reference($mode) -min 0 $port_inputs
}
set_mode func
foreach scene {fast scan_fast} {
    utl::info FLW 996 [format "Hold WNS in scene %s with the input budgets restored: %.1f ps." \
        $scene [worst_slack -min -scene $scene]]
}
