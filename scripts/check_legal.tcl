# PLACEMENT LEGALITY
# Every cell on a row site, inside the rows, and without overlap. The check
# stops with an error on the first class of violation.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

if {[info exists ::env(CHECK_BREAK)]} {
    # bad input: the first cell moved onto the second
    lassign $::env(CHECK_BREAK) moved onto
    set moved [$block findInst $moved]
    set onto [$block findInst $onto]
    if {$moved eq "NULL" || $onto eq "NULL"} {
        utl::error FLW 961 "No instances $::env(CHECK_BREAK)."
    }
    $moved setLocation {*}[$onto getLocation]
}

check_placement -verbose
set cells [llength [$block getInsts]]
utl::info FLW 962 "Placement legal: $cells instances."
