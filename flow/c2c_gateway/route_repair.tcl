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

source $::env(GATEWAY_ROOT)/tools/hooks/top_routed_repair.tcl

foreach mode {func scan} {
    set_mode $mode
    set_input_delay {*}$::port_reference($mode) -min 0 $port_inputs
}
set_mode func
foreach scene {fast scan_fast} {
    utl::info FLW 996 [format "Hold WNS in scene %s with the input budgets restored: %.1f ps." \
        $scene [worst_slack -min -scene $scene]]
}
