# READ
# A database, or a structural netlist over the LEF views.
if {[string match *.odb $::env(NETLIST_SOURCE)]} {
    read_db $::env(NETLIST_SOURCE)
} else {
    foreach lef $::env(NETLIST_LEFS) {
        read_lef $lef
    }
    read_verilog $::env(NETLIST_SOURCE)
    link_design $::env(NETLIST_TOP)
}
set block [ord::get_db_block]

# Taps, fill and other cells without a signal pin hold no logic.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {!$signals} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_VERILOG)

# FUNCTIONAL COPY
proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

proc buffered_source {net buffers} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![matches_any [[$inst getMaster] getName] $buffers]} break
        set net [[$inst findITerm A] getNet]
    }
    return $net
}

# Outputs that the RTL drives otherwise (scan chain ends) are taken off the
# ports of this copy, and their nets stay inside as wires.
if {[info exists ::env(NETLIST_FUNCTIONAL)]} {
    set removed 0
    foreach pattern $::env(NETLIST_REMOVE_PORTS) {
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                odb::dbBTerm_destroy $bterm
                incr removed
            }
        }
    }
    if {!$removed} {
        utl::error FLW 980 "No port matches $::env(NETLIST_REMOVE_PORTS)."
    }
    utl::info FLW 981 "$removed ports taken off the functional copy."

    # Copies of a clock gate made by the clock tree builder are merged again in
    # this copy, since gates whose clock, enable and test enable trace through
    # buffers to the same nets are one gate in logic. Left apart, the copies are
    # latches without a partner in the RTL, and the search for a register
    # relation runs out of time.
    if {[info exists ::env(NETLIST_CLOCK_GATES)]} {
        set groups [dict create]
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {![matches_any $master $::env(NETLIST_CLOCK_GATES)]} continue
            set key {}
            foreach pin {CLK ENA SE} {
                set source [buffered_source [[$inst findITerm $pin] getNet] $::env(NETLIST_BUFFERS)]
                if {$source eq "NULL"} {
                    utl::error FLW 982 "Clock gate [$inst getName] has no net on $pin."
                }
                lappend key [$source getName]
            }
            dict lappend groups $key $inst
        }

        # keep the gate without the clone_ prefix
        set merged 0
        dict for {key gates} $groups {
            set keeper [lindex $gates 0]
            foreach gate $gates {
                if {![string match clone_* [$gate getName]]} { set keeper $gate }
            }
            set output [[$keeper findITerm GCLK] getNet]
            foreach gate $gates {
                if {$gate eq $keeper} continue
                set net [[$gate findITerm GCLK] getNet]
                odb::dbInst_destroy $gate
                if {$net ne "NULL"} { $output mergeNet $net }
                incr merged
            }
        }
        utl::info FLW 983 "$merged copies of clock gates merged into [dict size $groups] gates."
    }
    write_verilog -remove_cells $physical $::env(NETLIST_FUNCTIONAL)
}
