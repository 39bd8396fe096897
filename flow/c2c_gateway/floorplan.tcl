set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

set link_master [[ord::get_db] findMaster c2c_link]
set link_width [expr {[$link_master getWidth] / double($dbu)}]
set link_height [expr {[$link_master getHeight] / double($dbu)}]
set die_width $::env(GATEWAY_DIE_WIDTH)
set die_height $::env(GATEWAY_DIE_HEIGHT)
set notch_x $::env(GATEWAY_NOTCH_X)
set notch_y [expr {$die_height / 2.0}]
set strip_bottom [expr {$::env(GATEWAY_ROW_GAP) + $link_height + $::env(MACRO_ROWS_HALO_Y)}]

# ROWS BELOW THE STRIP
# The row of links fills the die up to the strip, apart from a band of rows
# along the bottom edge that holds the container ports' buffers. The
# channels between links would give rows too short for taps, so they stay
# free of cells and carry wires only.
set band_top [expr {$::env(GATEWAY_ROW_GAP) - $::env(MACRO_ROWS_HALO_Y)}]
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= round($strip_bottom * $dbu) && [$box yMax] > round($band_top * $dbu)} {
        odb::dbRow_destroy $row
        incr removed
    }
}
utl::info FLW 901 [format "Removed %d rows between the bottom band (%.2f um) and the strip (%.2f um)." $removed $band_top $strip_bottom]

# The container ports stand 0.4 um into the die on M4 and M5, so the grid
# has no via stack to the rail at y = 0.27 um under them, and the two rows
# that share that rail were fed along M1 alone from up to 60 um away (a
# static drop of 36 mV at SS in sign-off on the layout of commit 9e000fc).
# Those two rows are left out.
set edge_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < round(0.54 * $dbu)} {
        odb::dbRow_destroy $row
        incr edge_rows
    }
}
utl::info FLW 905 "Removed $edge_rows rows along the bottom edge, under the container ports."

# The row cut keeps one row under the notch whose upper rail the grid does
# not draw, which would leave its taps unfed. That row ends at the notch.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > round(($notch_y - 0.3) * $dbu) && [$box xMax] > round($notch_x * $dbu)} {
        set site [$row getSite]
        lassign [$row getOrigin] x y
        set sites [expr {(round($notch_x * $dbu) - $x) / [$site getWidth]}]
        set name [$row getName]
        set orient [$row getOrient]
        set spacing [$row getSpacing]
        odb::dbRow_destroy $row
        odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $spacing
        utl::info FLW 904 "Row $name ends at the notch."
    }
}

# NOTCH
# The die is rectilinear, so the notch has no rows, placement or routing
# resources of its own and needs no blockage.

# SLICE REGIONS
# Ports 0, 1 and 2 take the notch's upright edge in thirds: port 0, whose
# link is farthest, at the bottom, then port 2, then port 1 at the top.
# The slices of links 0 and 1 sit on the path from their port to the link's
# top edge, each in a region at its own share of that path:
#
# - The transmit port slices right at the port, so that the port leg is a
#   few microns and the leg to the mid-way slice has a whole cycle.
# - The transmit mid-way slices at 65% of the path from the port, since the
#   leg into the partition has its 420 ps share less clock to output.
# - The receive slices at 25%, since their port legs lose 60 to 70 ps to
#   the clock derate on about 600 ps of latency, which the budget counts
#   from the mean arrival with no credit for the shared tree. The leg from
#   the partition keeps its 420 ps share. Link 0's, whose path is the
#   longest, stand at 15%: at 25% its ready input and its outputs missed
#   against the mesh budgets while its leg from the partition kept 47 ps in
#   hand (record Top setup closure, section Outputs against a register on
#   the mesh side).
#
# The slices of links 2 to 5 and each link's own control, counters and reset
# stage need no region: their pins lie above and below the strip over their
# link, which draws them there. A region closes its area to every other
# cell, repair buffers too, so the strip is left open.
proc members_matching {block patterns} {
    set members {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend members $inst
                break
            }
        }
    }
    return $members
}

# Register names keep the RTL's escaped brackets.
proc link_patterns {k} {
    list "u_link_ctrl${k}.*" \
        [string map [list K $k] {u_top_regs.g_link\\\[K\\\].*}] \
        [string map [list K $k] {u_reset_sync.*_link_n\\\[K\\\]*}]
}

proc is_register {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL"}
}

# Synthesis keeps the slices' register names but not those of their gates.
# A gate joins the slice whose registers reach it through the fewest gates,
# within a few levels. A gate that two slices reach equally joins neither.
proc claim_gates {block slice_lists} {
    set owner {}
    set depth {}
    dict for {k members} $slice_lists {
        set frontier $members
        set seen {}
        for {set level 0} {$level < 4} {incr level} {
            set next {}
            foreach inst $frontier {
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
                    if {[llength [$net getITerms]] > 40} continue
                    foreach other [$net getITerms] {
                        set cell [$other getInst]
                        if {[dict exists $seen [$cell getName]] || [is_register $cell]} continue
                        dict set seen [$cell getName] $level
                        lappend next $cell
                    }
                }
            }
            set frontier $next
        }
        dict for {name level} $seen {
            if {![dict exists $owner $name] || $level < [dict get $depth $name]} {
                dict set owner $name $k
                dict set depth $name $level
            } elseif {$level == [dict get $depth $name] && [dict get $owner $name] ne $k} {
                dict set owner $name -1
            }
        }
    }
    return $owner
}

proc cell_area {insts dbu} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }
    return $area
}

set slice_lists {}
for {set k 0} {$k < 6} {incr k} {
    set local [members_matching $block [link_patterns $k]]
    if {$k < 2} {
        set groups [dict create port$k u_port_slice${k}_* tx$k u_slice${k}_tx_* rx$k u_slice${k}_rx_*]
    } else {
        set groups [dict create $k u_slice${k}_*]
    }
    dict for {key pattern} $groups {
        set slices [members_matching $block [list $pattern]]
        if {![llength $slices]} {
            utl::error FLW 902 "Link $k has no slice registers matching $pattern."
        }
        dict set slice_lists $key $slices
    }
    if {![llength $local]} {
        utl::error FLW 902 "Link $k has no control registers by name."
    }
    dict set slice_lists local$k $local
}
dict for {name key} [claim_gates $block $slice_lists] {
    if {$key ne "-1"} {
        dict lappend slice_lists $key [$block findInst $name]
    }
}

# Each region spans its port's third of the edge, so the wires that cross
# it toward the port spread over the whole height of the port.
set region_density 0.25
set edge_third [expr {($die_height - $notch_y) / 3.0}]
foreach k {0 1} {
    set link_x [expr {$::env(GATEWAY_SIDE_MARGIN) + $k * $::env(GATEWAY_LINK_PITCH)}]
    set port_y [expr {$notch_y + ([lindex {0.5 2.5 1.5} $k]) * $edge_third}]
    set link_center [expr {$link_x + $link_width / 2.0}]
    set path [expr {($notch_x - $link_center) + ($port_y - $strip_bottom)}]
    foreach {key share} [list port$k 0.0 rx$k [lindex {0.15 0.25} $k] tx$k 0.65] {
        set members [dict get $slice_lists $key]
        set area [cell_area $members $dbu]
        set height [expr {$edge_third - 1.0}]
        set width [expr {$area / $region_density / $height}]
        set center_x [expr {min($notch_x - $share * $path, $notch_x - $width / 2.0 - 1.0)}]
        set low_y [expr {max($notch_y, $port_y - $height / 2.0)}]
        set box [list [expr {$center_x - $width / 2.0}] $low_y [expr {$center_x + $width / 2.0}] [expr {$low_y + $height}]]
        set name slices_$key
        set region [odb::dbRegion_create $block $name]
        $region setRegionType INCLUSIVE
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
        set group [odb::dbGroup_create $region $name]
        foreach inst $members {
            $group addInst $inst
        }
        utl::info FLW 903 [format "Region %s: %d cells, %.0f um2, %.1f %.1f %.1f %.1f." \
            $name [llength $members] $area $x0 $y0 $x1 $y1]
    }
}
