# Holds a placed level and its flow settings to the floorplan and scan targets.
# Run in openroad with CHECK_LEVEL, CHECK_DEF, CHECK_LEFS, CHECK_CONFIG and
# CHECK_PENDING set. A target that signoff/pending lists is reported as open.

foreach name {CHECK_LEVEL CHECK_DEF CHECK_LEFS CHECK_CONFIG CHECK_PENDING} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL setup: $name is not set"
        exit 1
    }
}
set level $::env(CHECK_LEVEL)
if {$level ni {c2c_link c2c_gateway}} {
    puts "FAIL setup: unknown level $level"
    exit 1
}

# RESULTS
set passed 0
set failed 0
set open 0
set pending_keys {}
if {[catch {open $::env(CHECK_PENDING)} channel]} {
    puts "FAIL setup: cannot read $::env(CHECK_PENDING)"
    exit 1
}
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*([^#\s]\S*)\s} $line -> key]} {
        lappend pending_keys $key
    }
}
close $channel

proc verdict {name ok text} {
    global passed failed open pending_keys level
    set key "floorplan_${level}_$name"
    if {$ok} {
        puts "PASS $name: $text"
        incr passed
    } elseif {$key in $pending_keys} {
        puts "OPEN $name: $text (listed as $key)"
        incr open
    } else {
        puts "FAIL $name: $text"
        incr failed
    }
}

# FLOW SETTINGS
# Only literal assignments are read, so that a computed setting can't hide.
proc setting {name} {
    set channel [open $::env(CHECK_CONFIG)]
    set text [read $channel]
    close $channel
    foreach line [split $text "\n"] {
        if {[regexp "^\\s*export\\s+$name\\s*\\??=\\s*(\\S.*?)\\s*$" $line -> value]} {
            if {[string first {$(} $value] >= 0} {
                return -code error "$name is not a literal in $::env(CHECK_CONFIG)"
            }
            return $value
        }
    }
    return -code error "$name is not set in $::env(CHECK_CONFIG)"
}

# DESIGN
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die xMax] / $dbu}]
set die_height [expr {[$die yMax] / $dbu}]

proc um {value} {
    global dbu
    return [expr {$value / $dbu}]
}

# The die outline's corners in um, as a list of x y pairs.
proc outline_points {} {
    set vector [[[ord::get_db_block] getDieAreaPolygon] getPoints]
    set points {}
    for {set index 0} {$index < [$vector size]} {incr index} {
        set point [$vector get $index]
        lappend points [list [um [$point getX]] [um [$point getY]]]
    }
    return $points
}

proc physical_only {master} {
    set type [$master getType]
    expr {[string match "CORE_WELLTAP*" $type] || [string match "CORE_SPACER*" $type]
          || [string match "*TAPCELL*" [$master getName]] || [string match "FILLER*" [$master getName]]
          || [string match "DECAP*" [$master getName]]}
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {![physical_only $master]} {
        lappend cells $inst
    }
}

# UTILIZATION
# Cells, taps and macros over the core, as the floorplan was sized.
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match "FILLER*" [$master getName]] && ![string match "DECAP*" [$master getName]]} {
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$level eq "c2c_gateway"} {
    set points [outline_points]
    set twice 0.0
    set count [llength $points]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $points $index] x0 y0
        lassign [lindex $points [expr {($index + 1) % $count}]] x1 y1
        set twice [expr {$twice + $x0 * $y1 - $x1 * $y0}]
    }
    set core_area [expr {abs($twice) / 2.0}]
    set link_area 0.0
    foreach inst $macros {
        set box [$inst getBBox]
        set link_area [expr {$link_area + [um [$box getDX]] * [um [$box getDY]]}]
    }
    set free [expr {$core_area - $link_area}]
    set own [expr {$area - $link_area}]
    set utilization [expr {100.0 * $own / $free}]
    verdict utilization [expr {abs($utilization - 62.0) <= 5.0}] \
        [format "%.1f%% of the free area (%.0f of %.0f um2), target 62%%" $utilization $own $free]
} else {
    # The tree, hold buffers and repair come on top of the starting 63%, so a
    # routed block is held only to the 80% up to which its rows still route.
    set utilization [expr {100.0 * $area / $core_area}]
    if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "final"} {
        verdict utilization [expr {$utilization <= 80.0}] \
            [format "%.1f%% of the core (%.0f of %.0f um2) after routing, limit 80%%" $utilization $area $core_area]
    } else {
        verdict utilization [expr {abs($utilization - 63.0) <= 5.0}] \
            [format "%.1f%% of the core (%.0f of %.0f um2), target 63%% at the start" $utilization $area $core_area]
    }
}

# WITHDRAWN MACRO
set withdrawn 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        incr withdrawn
    }
}
verdict withdrawn_macro [expr {$withdrawn == 0}] "$withdrawn instances of fakeregfile_128x64"

# SLVT SHARE
set slvt 0
foreach inst $cells {
    if {[string match "*_ASAP7_75t_SL" [[$inst getMaster] getName]]} {
        incr slvt
    }
}
set share [expr {[llength $cells] ? 100.0 * $slvt / [llength $cells] : 100.0}]
verdict slvt_share [expr {[llength $cells] > 0 && $share <= 35.0}] \
    [format "%.1f%% SLVT of %d cells, limit 35%%" $share [llength $cells]]

# ROUTING LAYERS
set expected_top [dict get {c2c_link M6 c2c_gateway M7} $level]
if {[catch {setting MAX_ROUTING_LAYER} top_layer]} {
    verdict routing_layers 0 $top_layer
} else {
    set tech [ord::get_db_tech]
    set limit [[$tech findLayer $expected_top] getRoutingLevel]
    set high {}
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $limit} {
                    lappend high [$bterm getName]
                }
            }
        }
    }
    verdict routing_layers [expr {$top_layer eq $expected_top && [llength $high] == 0}] \
        "MAX_ROUTING_LAYER $top_layer (target $expected_top), [llength $high] signal pins above it"
}

# SUPPLY LAYERS
set supply_layers [dict get {c2c_link {M1 M5 M6} c2c_gateway {M8 M9}} $level]
set found {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set name [[$box getTechLayer] getName]
            if {$name ni $found} {
                lappend found $name
            }
        }
    }
}
set missing {}
foreach name $supply_layers {
    if {$name ni $found} {
        lappend missing $name
    }
}
set signal_limit [[[ord::get_db_tech] findLayer $expected_top] getRoutingLevel]
verdict supply_layers [expr {[llength $missing] == 0}] \
    "straps on [lsort $found], required [join $supply_layers {, }], missing [llength $missing]"

# PIN SIDES
# Each pin is classed by the die edge it lies on. At the top the notch gives
# two more edges, its upright one and its horizontal one.
set edges {}
if {$level eq "c2c_gateway"} {
    set points [outline_points]
    set count [llength $points]
    for {set index 0} {$index < $count} {incr index} {
        lappend edges [concat [lindex $points $index] [lindex $points [expr {($index + 1) % $count}]]]
    }
}

proc pin_edge {bterm} {
    global die_width die_height edges level
    set bpin [lindex [$bterm getBPins] 0]
    if {$bpin eq ""} {
        return none
    }
    set box [$bpin getBBox]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
    set slack 0.45
    if {$level eq "c2c_gateway"} {
        foreach edge $edges {
            lassign $edge x0 y0 x1 y1
            if {$x0 == $x1 && abs($x - $x0) <= $slack && $y >= min($y0, $y1) - $slack && $y <= max($y0, $y1) + $slack} {
                if {abs($x0) <= $slack} { return left }
                if {abs($x0 - $die_width) <= $slack} { return right }
                return notch_upright
            }
            if {$y0 == $y1 && abs($y - $y0) <= $slack && $x >= min($x0, $x1) - $slack && $x <= max($x0, $x1) + $slack} {
                if {abs($y0) <= $slack} { return bottom }
                if {abs($y0 - $die_height) <= $slack} { return top }
                return notch_horizontal
            }
        }
        return inside
    }
    if {$y <= $slack} { return bottom }
    if {$y >= $die_height - $slack} { return top }
    if {$x <= $slack} { return left }
    if {$x >= $die_width - $slack} { return right }
    return inside
}

proc pin_x {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
}

proc pin_along {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}] [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]]
}

if {$level eq "c2c_link"} {
    set rules {
        {c2c_*          bottom}
        {chi_*          top}
        {clk_*          top}
        {rst_*          top}
        {ctl_*          top}
        {evt_*          top}
        {scan_*         top}
        {ring_in_*      left}
        {ring_out_*     right}
    }
} else {
    set rules {
        {chi[012]_*     notch_upright}
        {chi[345]_*     notch_horizontal}
        {c2c*           bottom}
        {clk_core       notch_horizontal}
        {clk_ring       left}
        {rst_*          left}
        {ring_*         left}
        {scan_*         left}
    }
}
set wrong {}
set unplaced 0
set total 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    incr total
    set name [$bterm getName]
    set side [pin_edge $bterm]
    if {$side eq "none"} {
        incr unplaced
        continue
    }
    set expected ""
    foreach rule $rules {
        if {[string match [lindex $rule 0] $name]} {
            set expected [lindex $rule 1]
            break
        }
    }
    if {$expected ne $side} {
        lappend wrong "$name on $side"
    }
}
verdict pin_sides [expr {[llength $wrong] == 0 && $unplaced == 0 && $total > 0}] \
    "[expr {$total - [llength $wrong] - $unplaced}] of $total pins on their side[expr {[llength $wrong] ? ", first wrong: [lrange $wrong 0 2]" : ""}]"

# PIN ORDER
# The adapter's order from left to right: valid, control bits, data bits, for
# TX then RX, and at the top the link-up pin between them.
proc bits {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name]} {
            set index 0
            regexp {\[([0-9]+)\]$} $name -> index
            lappend found [list $index $bterm]
        }
    }
    return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

proc ascending {bterms} {
    set last -1e9
    foreach bterm $bterms {
        set x [pin_x $bterm]
        if {$x <= $last} {
            return 0
        }
        set last $x
    }
    return [expr {[llength $bterms] > 0}]
}

set order_faults {}
if {$level eq "c2c_link"} {
    set prefixes {c2c}
} else {
    set prefixes {c2c0 c2c1 c2c2 c2c3 c2c4 c2c5}
}
foreach prefix $prefixes {
    set sequence [concat [bits ${prefix}_tx_valid] [bits ${prefix}_tx_ctrl*] [bits ${prefix}_tx_data*] \
        [bits ${prefix}_link_up] [bits ${prefix}_rx_valid] [bits ${prefix}_rx_ctrl*] [bits ${prefix}_rx_data*]]
    if {[llength $sequence] != [expr {$level eq "c2c_link" ? 1058 : 1059}] || ![ascending $sequence]} {
        lappend order_faults $prefix
    }
}
verdict pin_order [expr {[llength $order_faults] == 0}] \
    "container pins in the adapter's order, [llength $order_faults] groups out of order[expr {[llength $order_faults] ? " ($order_faults)" : ""}]"

if {$level eq "c2c_gateway"} {
    # Each CHI port in one span of its edge.
    set mixed {}
    foreach k {0 1 2 3 4 5} {
        set axis [expr {$k < 3 ? 1 : 0}]
        set span {}
        foreach bterm [bits chi${k}_*] {
            lappend span [lindex [pin_along $bterm] $axis]
        }
        set low [tcl::mathfunc::min {*}$span]
        set high [tcl::mathfunc::max {*}$span]
        foreach other {0 1 2 3 4 5} {
            if {$other == $k || ($other < 3) != ($k < 3)} {
                continue
            }
            foreach bterm [bits chi${other}_*] {
                set along [lindex [pin_along $bterm] $axis]
                if {$along > $low && $along < $high} {
                    lappend mixed "chi$other in chi$k"
                    break
                }
            }
        }
    }
    verdict chi_spans [expr {[llength $mixed] == 0}] "each CHI port in one span, [llength $mixed] overlaps"
}

# MACROS
if {$level eq "c2c_link"} {
    # Pins face the core, banks of a slice share a row, and the arrays sit on
    # the core's bottom edge.
    set core_middle [expr {([um [$core xMin]] + [um [$core xMax]]) / 2.0}]
    set facing 0
    set rows_ok 1
    set lowest 1e9
    foreach inst $macros {
        set box [$inst getBBox]
        set middle [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
        set iterm [$inst findITerm rdata_out\[0\]]
        set pin [lindex [[$iterm getMTerm] getMPins] 0]
        set pin_box [$iterm getBBox]
        set pin_x [expr {([um [$pin_box xMin]] + [um [$pin_box xMax]]) / 2.0}]
        if {($pin_x - $middle) * ($core_middle - $middle) > 0} {
            incr facing
        }
        set lowest [expr {min($lowest, [um [$box yMin]])}]
    }
    foreach buffer {u_tx_data_queue u_rx_reassembly} {
        foreach slice {0 1 2 3} {
            set heights {}
            foreach bank {0 1} {
                foreach inst $macros {
                    if {[string match "${buffer}?u_ram_b${bank}_s${slice}?u_macro" [$inst getName]]} {
                        lappend heights [um [[$inst getBBox] yMin]]
                    }
                }
            }
            if {[llength $heights] != 2 || [lindex $heights 0] != [lindex $heights 1]} {
                set rows_ok 0
            }
        }
    }
    set flush [expr {abs($lowest - [um [$core yMin]]) < 0.01}]
    verdict macro_count [expr {[llength $macros] == 16}] "[llength $macros] macros, 16 planned"
    verdict macro_orientation [expr {$facing == [llength $macros] && [llength $macros] > 0}] \
        "$facing of [llength $macros] macros with their pins towards the core"
    verdict macro_rows [expr {$rows_ok && $flush}] \
        "banks of each slice in one row: [expr {$rows_ok ? "yes" : "no"}], arrays flush with the core's bottom edge: [expr {$flush ? "yes" : "no"}]"
} else {
    # Six links in one row, in order, with narrow channels.
    set row {}
    foreach inst $macros {
        if {[regexp {^u_link([0-5])$} [$inst getName] -> k]} {
            lappend row [list $k $inst]
        }
    }
    set row [lmap entry [lsort -integer -index 0 $row] {lindex $entry 1}]
    set channels {}
    set in_row 1
    set oriented 1
    set previous ""
    foreach inst $row {
        if {[$inst getOrient] ni {R0 MY}} {
            set oriented 0
        }
        if {$previous ne ""} {
            set gap [expr {[um [[$inst getBBox] xMin]] - [um [[$previous getBBox] xMax]]}]
            lappend channels [format %.2f $gap]
            if {[[$inst getBBox] yMin] != [[$previous getBBox] yMin]} {
                set in_row 0
            }
        }
        set previous $inst
    }
    set widest [expr {[llength $channels] ? [tcl::mathfunc::max {*}$channels] : 1e9}]
    set narrowest [expr {[llength $channels] ? [tcl::mathfunc::min {*}$channels] : -1}]
    verdict macro_count [expr {[llength $row] == 6 && [llength $macros] == 6}] "[llength $row] links in the row, [llength $macros] macros"
    verdict macro_orientation [expr {$oriented && [llength $row] == 6}] "links placed R0 or MY, with the container pins down"
    verdict channels [expr {$in_row && $narrowest >= 0 && $widest <= 12.0}] \
        "links in one row: [expr {$in_row ? "yes" : "no"}], channels $channels um, limit 12 um"
}

# KEEP-OUTS
# No standard cell inside a macro's halo, and at the top none in the notch.
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
set intruders 0
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[um [$box xMin]] - $halo_x + 0.001}]
    set y0 [expr {[um [$box yMin]] - $halo_y + 0.001}]
    set x1 [expr {[um [$box xMax]] + $halo_x - 0.001}]
    set y1 [expr {[um [$box yMax]] + $halo_y - 0.001}]
    foreach inst $cells {
        set cell [$inst getBBox]
        if {[um [$cell xMax]] > $x0 && [um [$cell xMin]] < $x1 && [um [$cell yMax]] > $y0 && [um [$cell yMin]] < $y1} {
            incr intruders
        }
    }
}
set keepout_text "$intruders cells inside a macro halo of $halo_x x $halo_y um"
set keepout_ok [expr {$intruders == 0}]
if {$level eq "c2c_gateway"} {
    set inside_notch 0
    set points [outline_points]
    foreach inst $cells {
        set cell [$inst getBBox]
        set x [expr {([um [$cell xMin]] + [um [$cell xMax]]) / 2.0}]
        set y [expr {([um [$cell yMin]] + [um [$cell yMax]]) / 2.0}]
        set crossings 0
        set count [llength $points]
        for {set index 0} {$index < $count} {incr index} {
            lassign [lindex $points $index] x0 y0
            lassign [lindex $points [expr {($index + 1) % $count}]] x1 y1
            if {($y0 > $y) != ($y1 > $y) && $x < $x0 + ($y - $y0) * ($x1 - $x0) / ($y1 - $y0)} {
                incr crossings
            }
        }
        if {$crossings % 2 == 0} {
            incr inside_notch
        }
    }
    append keepout_text ", $inside_notch outside the L outline"
    set keepout_ok [expr {$keepout_ok && $inside_notch == 0}]
}
verdict keepouts $keepout_ok $keepout_text

# SCAN
# Every register is a scan flop, and each chain runs from scan_in[i] to
# scan_out[i] in one clock domain without ending on a synchronizer's first stage.
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            return none
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return none
        }
        set net [$input getNet]
    }
    return none
}

# Repair puts buffers and inverters into the chains' nets, the kit's clock
# inverters (CKINVDC) among them.
proc repeater {inst} {
    set name [[$inst getMaster] getName]
    expr {[string match "BUF*" $name] || [string match "HB*" $name] || [string match "INV*" $name] \
        || [string match "CKINV*" $name]}
}

proc next_loads {net} {
    # The scan inputs that a net reaches, through buffers.
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set name [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        if {$name eq "SI"} {
            lappend found $iterm
        } elseif {[repeater $inst]} {
            set output [$inst findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend found {*}[next_loads [$output getNet]]
            }
        }
    }
    return $found
}

proc reaches_port {net port} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [repeater $inst]} {
            set output [$inst findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $port]} {
                return 1
            }
        }
    }
    return 0
}

proc reaches_pin {net target} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[$iterm getInst] eq [$target getInst] && [[$iterm getMTerm] getName] eq [[$target getMTerm] getName]} {
            return 1
        }
        set inst [$iterm getInst]
        if {[repeater $inst]} {
            set output [$inst findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL" && [reaches_pin [$output getNet] $target]} {
                return 1
            }
        }
    }
    return 0
}

set registers 0
set plain 0
foreach inst $cells {
    set master [$inst getMaster]
    if {[$master findMTerm CLK] ne "NULL" && ![string match "ICG*" [$master getName]]} {
        incr registers
        if {![string match "SDF*" [$master getName]]} {
            incr plain
        }
    }
}
verdict scan_flops [expr {$registers > 0 && $plain == 0}] "$plain of $registers registers without scan"

if {$level eq "c2c_link"} {
    set chains {}
    for {set i 0} {$i < 16} {incr i} { lappend chains $i }
    set ring_chain 15
} else {
    set chains {}
    for {set i 96} {$i < 104} {incr i} { lappend chains $i }
    set ring_chain 103
}
set chain_faults {}
set lengths {}
foreach i $chains {
    set port [$block findBTerm "scan_in\[$i\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend chain_faults "scan_in\[$i\] missing"
        continue
    }
    set loads [next_loads [$port getNet]]
    set length 0
    set domains {}
    set last ""
    while {[llength $loads] == 1 && $length < 100000} {
        set flop [[lindex $loads 0] getInst]
        incr length
        set domain [clock_root [$flop findITerm CLK]]
        if {$domain ni $domains} {
            lappend domains $domain
        }
        set last $flop
        set output [$flop findITerm QN]
        if {$output eq "NULL"} {
            set output [$flop findITerm Q]
        }
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            break
        }
        set loads [next_loads [$output getNet]]
    }
    lappend lengths $length
    set expected [expr {$i == $ring_chain ? "clk_ring" : "clk_core"}]
    if {$length == 0} {
        lappend chain_faults "chain $i empty"
    } elseif {$domains ne [list $expected]} {
        lappend chain_faults "chain $i clocked by $domains"
    } elseif {[string match "*first_stage*" [$last getName]]} {
        lappend chain_faults "chain $i ends on a synchronizer's first stage"
    } else {
        set output [$last findITerm QN]
        if {$output eq "NULL" || ![reaches_port [$output getNet] "scan_out\[$i\]"]} {
            lappend chain_faults "chain $i does not reach scan_out\[$i\]"
        }
    }
}
verdict scan_chains [expr {[llength $chain_faults] == 0}] \
    "[llength $chains] chains, lengths $lengths[expr {[llength $chain_faults] ? ", faults: [lrange $chain_faults 0 3]" : ""}]"

if {$level eq "c2c_gateway"} {
    # The links' chains pass straight through the top's scan ports.
    set through 0
    foreach k {0 1 2 3 4 5} {
        set link [$block findInst u_link$k]
        for {set j 0} {$j < 16} {incr j} {
            set i [expr {16 * $k + $j}]
            set inside [$link findITerm "scan_in\[$j\]"]
            set outside [$link findITerm "scan_out\[$j\]"]
            set port [$block findBTerm "scan_in\[$i\]"]
            if {$link ne "NULL" && $inside ne "NULL" && $outside ne "NULL" && $port ne "NULL"
                && [$inside getNet] ne "NULL" && [$outside getNet] ne "NULL" && [$port getNet] ne "NULL"
                && [reaches_port [$outside getNet] "scan_out\[$i\]"] && [reaches_pin [$port getNet] $inside]} {
                incr through
            }
        }
    }
    verdict link_chains [expr {$through == 96}] "$through of 96 link chains joined to the top's scan ports"
}

puts "check_floorplan $level: $passed passed, $failed failed, $open open"
exit [expr {$failed > 0}]
