# LINK CLOCK PINS
# The tree builder balances each link on the latest register that its
# timing view gives, so the links' registers at their ports come about 20 ps
# ahead of their own latest and ahead of the top's registers. One BUFx4 on
# each link's clk_core pin moves them back, which evens the hold and setup
# of the paths into and out of the links at both corners.
foreach k {0 1 2 3 4 5} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins u_link$k/clk_core] \
        -buffer_name link${k}_clock_delay -net_name link${k}_clock_delay
}

source $::env(GATEWAY_FLOW_DIR)/timing_modes.tcl
estimate_parasitics -placement

# NOISE CURES
source $::env(GATEWAY_ROOT)/tools/hooks/top_noise_cures_off.tcl

# SCAN ENABLE TREE
# The functional mode holds scan_en at 0, so its tree is built here. Built
# on placement parasitics from every buffer and inverter, the tree left
# INVx1 and INVx2 cells driving up to 155 um of routed wire, and 94 of its
# pins came out over the 320 ps slew limit at SS in sign-off (up to
# 377.7 ps). The smallest buffers and inverters are kept out of it.
set weak_cells [get_lib_cells {*/INVx1_ASAP7_75t_* */INVx2_ASAP7_75t_* */BUFx2_ASAP7_75t_*}]
set_dont_use $weak_cells
source $::env(GATEWAY_ROOT)/tools/hooks/top_scan_enable_tree.tcl
unset_dont_use $weak_cells

# The tree is then kept as built. Timing repair sees no path through it and
# shrank one of its BUFx8 to a BUFx2 that drove 26 pins, three of them over
# the slew limit at SS in sign-off (layout of commit b682f8b). The tree is
# followed from the port through buffers and inverters.
set block [ord::get_db_block]
set pending [list [[$block findBTerm scan_en] getNet]]
set nets 0
set widest 0
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    incr nets
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set master [[$iterm getInst] getMaster]
        if {[regexp {^(BUF|INV)} [$master getName]]} {
            [$iterm getInst] setDoNotTouch 1
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    set widest [expr {max($widest, $loads)}]
}
utl::info FLW 971 "scan_en tree: $nets nets, fanout at most $widest."
detailed_placement
estimate_parasitics -placement

# SETUP AND HOLD
# The CHI inputs of links 3 to 5 reach their slices over a few microns, so
# about 3,100 of them need hold buffers beside those of the shift paths.
# Hold repair may add buffers up to 60% of the cells, three times its
# default cap: with the routed partition's views, 40% ran out.
repair_timing_helper -max_buffer_percent 60
detailed_placement
estimate_parasitics -placement
