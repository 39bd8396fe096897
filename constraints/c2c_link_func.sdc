# CLOCKS
create_clock -name clk_core -period 690 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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
# Timing views are written with SDC_IDEAL_DRIVERS set, because a driving cell
# on the clock port would be counted into every arc of the view.
if {![info exists ::env(SDC_IDEAL_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# PORT GROUPS
set chi_inputs [get_ports {chi_tx_*_valid chi_tx_*_flit* chi_rx_*_ready}]
set chi_outputs [get_ports {chi_tx_*_ready chi_rx_*_valid chi_rx_*_flit*}]
set container_inputs [get_ports {c2c_rx_*}]
set container_outputs [get_ports {c2c_tx_*}]
set control_inputs [get_ports {ctl_* rst_core_n}]
set control_outputs [get_ports {evt_*}]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set ring_inputs [get_ports {ring_in_* rst_ring_n scan_in[15]}] ;# chain 15 shifts on clk_ring
set ring_outputs [get_ports {ring_out_* scan_out[15]}]

# CLK_CORE PORTS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]

# CHI side, from and to the top's register slices
set_input_delay {*}$core_outside -max 420 $chi_inputs
set_input_delay {*}$core_outside -min 0 $chi_inputs
set_output_delay {*}$core_outside -max 420 $chi_outputs
set_output_delay {*}$core_outside -min 0 $chi_outputs

# container side: the top's 280 ps plus its port buffer and wire
set_input_delay {*}$core_outside -max 330 $container_inputs
set_input_delay {*}$core_outside -min 0 $container_inputs
set_output_delay {*}$core_outside -max 330 $container_outputs
set_output_delay {*}$core_outside -min 0 $container_outputs

# link control, reset tree, events and scan, from and to the top's registers
set_input_delay {*}$core_outside -max 420 $control_inputs
set_input_delay {*}$core_outside -min 0 $control_inputs
set_input_delay {*}$core_outside -max 420 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 420 $control_outputs
set_output_delay {*}$core_outside -min 0 $control_outputs
set_output_delay {*}$core_outside -max 420 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# scan_en moves only while the clocks stand between shift and capture, so it
# gets a fifth of the period outside and the rest for its tree inside. It stays
# free of case analysis here to keep the shift paths timed for hold.
set_input_delay {*}$core_outside -max 140 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# CLK_RING PORTS
set ring_outside [at_mean_arrival clk_ring]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# CROSSINGS
# clk_core and clk_ring are asynchronous. Every crossing goes through a
# synchronizer or carries a word that the ring handshake holds still, so its
# delay is bounded to one core period from launch to capture.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring] 690

# Same bound in the other direction, for the request and the ring's write word.
set_max_delay -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core] 690

# The ring side samples these crossings through synchronizers or after the
# handshake, so a hold check between the asynchronous clocks means nothing.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# Likewise for the core side, which takes ring words only after the handshake.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
