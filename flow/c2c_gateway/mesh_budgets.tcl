# MESH BUDGETS
# Sign-off counts the port budgets from a register of the top's own near
# the mean clock arrival, and credits an output path with the clock path
# that its launching register shares with that register. The register on
# the mesh side shares none of the top's tree. Flat timing, whose
# reference stands inside a partition, read the CHI outputs up to 27 ps
# short where sign-off met them (record Top setup closure, section Flat
# timing against the budgets' reference). So the repairs on the routed
# database give each functional output a second budget, against a clock
# with no tree whose edge comes at the mean arrival at SS less the early
# derate, and no path earns that credit. The budgets come off again before
# the constraints are written.
set ::mesh_outputs {chi*_tx_*_ready chi*_rx_*_valid chi*_rx_*_flit* c2c*_tx_*}

proc mesh_budgets_on {} {
    mesh_budgets_off
    set_mode func
    set mean [mean_clock_arrival clk_core slow]
    set edge [expr {0.95 * $mean}]
    create_clock -name clk_core_mesh -period 690
    set_clock_latency -source $edge [get_clocks clk_core_mesh]
    set_clock_uncertainty -setup 21 [get_clocks clk_core_mesh]
    set_output_delay -clock clk_core_mesh -max -add_delay 345 \
        [get_ports {chi*_tx_*_ready chi*_rx_*_valid chi*_rx_*_flit*}]
    set_output_delay -clock clk_core_mesh -max -add_delay 280 [get_ports c2c*_tx_*]
    utl::info FLW 985 [format "Mesh budgets on: outputs count from %.1f ps, the mean arrival of %.1f ps at SS less 5%%." \
        $edge $mean]
}

proc mesh_budgets_off {} {
    set_mode func
    if {[llength [get_clocks -quiet clk_core_mesh]]} {
        unset_output_delay -clock clk_core_mesh [get_ports $::mesh_outputs]
        delete_clock [get_clocks clk_core_mesh]
        utl::info FLW 986 "Mesh budgets off."
    }
}
