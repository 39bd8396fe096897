read_db $::env(ABSTRACT_DB)

if {$::env(ABSTRACT_VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_OUT)
    exit
}

# TIMING VIEW
# The routed top is timed with its tree propagated, its own extraction and
# the links' views of the same corner.
foreach lib $::env(ABSTRACT_LIBS) {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(ABSTRACT_SPEF)
write_timing_model -library_name c2c_gateway_$::env(ABSTRACT_VIEW) -cell_name c2c_gateway $::env(ABSTRACT_OUT)
