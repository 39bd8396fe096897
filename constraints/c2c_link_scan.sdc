# CLOCKS
# Both clocks run at the 100 MHz shift rate.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# SHIFT
# Scan mode times the shift, so the enable is held high.
set_case_analysis 1 [get_ports scan_en]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macro has a typical view only, so it gets twice the cells' derate,
# on its delays and on its setup and hold checks (55 ps for the view's 50).
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_64x64]

# DRIVERS AND LOADS
if {![info exists ::env(SDC_IDEAL_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# PORT GROUPS
set core_inputs [get_ports {chi_tx_*_valid chi_tx_*_flit* chi_rx_*_ready c2c_rx_* ctl_* rst_core_n}]
set core_outputs [get_ports {chi_tx_*_ready chi_rx_*_valid chi_rx_*_flit* c2c_tx_* evt_*}]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set ring_inputs [get_ports {ring_in_* rst_ring_n scan_in[15]}] ;# chain 15 shifts on clk_ring
set ring_outputs [get_ports {ring_out_* scan_out[15]}]

# CLK_CORE PORTS
# The functional budgets are kept, and the scan ports get the tester's half period.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 420 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 420 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$core_outside -max 5000 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 5000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# CLK_RING PORTS
set ring_outside [at_mean_arrival clk_ring]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# CROSSINGS
# clk_core and clk_ring stay asynchronous in scan mode, and no chain crosses
# between them, so a crossing is bounded to one shift period.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring] 10000

# Same bound in the other direction.
set_max_delay -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core] 10000

# The capturing side of an asynchronous crossing has no hold relation to the launch.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# Likewise from clk_ring to clk_core.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
