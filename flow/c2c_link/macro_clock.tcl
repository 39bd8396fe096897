# MACRO CLOCK BRANCH
# Review finding R11: the macros' 50 ps hold is met by clocking them early,
# at least 40 ps ahead of the registers at FF, rather than by hold buffers on
# every macro input. The branch starts at the clock port: a BUFx24 there
# drives a BUFx16f for each column, which drives a BUFx16f beside each macro,
# because both clock pins of a macro load 50 fF. One buffer for all eight
# macros of a column made them 200 ps early at SS, and the write data then
# missed setup.
set block [ord::get_db_block]
set buffer_width [[[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] getWidth]
set die_middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set margin [ord::microns_to_dbu 1.0]
set port [$block findBTerm clk_core]
set port_net [$port getNet]
set delay_nets {}

proc clock_buffer {master name input output x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# REGISTER TREE DELAY
# The branch's long wires to the edge columns make it nearly as slow as the
# register tree at FF, so the register tree starts behind three buffers at
# the port. That puts the macros about 45 ps ahead at FF, and the partition's
# insertion delay, which the top's tree allows for, grows by as much.
set delay_count 3
set tree_roots {}
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend tree_roots $iterm
    }
}
set delay_net $port_net
set port_box [$port getBBox]
set delay_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set delay_y [expr {[$port_box yMin] - [ord::microns_to_dbu 2.0]}]
for {set stage 0} {$stage < $delay_count} {incr stage} {
    set next_net [odb::dbNet_create $block clk_core_delay_$stage]
    $next_net setSigType CLOCK
    clock_buffer BUFx12_ASAP7_75t_L clkbuf_delay_$stage $delay_net $next_net $delay_x $delay_y
    lappend delay_nets $next_net
    set delay_net $next_net
}
foreach iterm $tree_roots {
    $iterm disconnect
    $iterm connect $delay_net
}

# branch root at the port
set root_net [odb::dbNet_create $block clk_core_macro]
$root_net setSigType CLOCK
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set root_y [expr {[$port_box yMin] - [ord::microns_to_dbu 3.0]}]
clock_buffer BUFx24_ASAP7_75t_L clkbuf_macro $port_net $root_net $root_x $root_y
set branch_nets [concat $delay_nets [list $root_net]]

foreach side {west east} {
    set macros($side) {}
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
        continue
    }
    set box [$inst getBBox]
    set side [expr {[$box xMin] < $die_middle ? "west" : "east"}]
    lappend macros($side) $inst
}

foreach side {west east} {
    if {[llength $macros($side)] != 8} {
        utl::error FLW 911 "expected 8 macros on the $side side, found [llength $macros($side)]"
    }

    # pin edge and height of the column
    set low 1e12
    set high -1e12
    set inner_edge [expr {$side eq "west" ? -1e12 : 1e12}]
    foreach inst $macros($side) {
        set box [$inst getBBox]
        set low [expr {min($low, [$box yMin])}]
        set high [expr {max($high, [$box yMax])}]
        if {$side eq "west"} {
            set inner_edge [expr {max($inner_edge, [$box xMax])}]
        } else {
            set inner_edge [expr {min($inner_edge, [$box xMin])}]
        }
    }
    # column driver
    # Like the buffers beside the macros, it stands clear of the row ends at
    # the macro halo, three strap pitches in, past the second bank's buffers.
    # Three microns from the halo it read 1.04% of supply drop at sign-off,
    # with new hold buffers on the macro inputs beside it.
    set pitch [ord::microns_to_dbu 5.4]
    set offset [expr {2 * $margin + 3 * $pitch}]
    set x [expr {$side eq "west" ? $inner_edge + $offset : $inner_edge - $offset - $buffer_width}]
    set y [expr {($low + $high) / 2}]
    set column_net [odb::dbNet_create $block clk_core_macro_$side]
    $column_net setSigType CLOCK
    clock_buffer BUFx16f_ASAP7_75t_L clkbuf_macro_$side $root_net $column_net $x $y
    lappend branch_nets $column_net

    # one buffer beside each macro's clock pins
    set index 0
    foreach inst $macros($side) {
        set pin_box [[$inst findITerm wclk] getBBox]
        set macro_net [odb::dbNet_create $block clk_core_macro_${side}_$index]
        $macro_net setSigType CLOCK
        # A row's end beside the macro halo is fed from the next M5 strap
        # through the rails alone, and buffers there read up to 2.3% of supply
        # drop at sign-off. Each buffer stands one or, for the second bank of
        # a slice, whose clock pins share the row, two strap pitches in.
        set pin_row [$pin_box yMin]
        set offset [expr {[info exists taken($side,$pin_row)] ? 2 * $margin + 2 * $pitch : 2 * $margin + $pitch}]
        set taken($side,$pin_row) 1
        set macro_x [expr {$side eq "west" ? $inner_edge + $offset : $inner_edge - $offset - $buffer_width}]
        clock_buffer BUFx16f_ASAP7_75t_L clkbuf_macro_${side}_$index $column_net $macro_net $macro_x [$pin_box yMin]
        foreach pin {wclk rclk} {
            [$inst findITerm $pin] connect $macro_net
        }
        lappend branch_nets $macro_net
        incr index
    }
}

global_connect
detailed_placement
foreach net $branch_nets {
    set_dont_touch [get_nets [$net getName]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set_dont_touch [get_cells [[$iterm getInst] getName]]
        }
    }
}
