# ============================================================================
# write_netlist.tcl : netlist of a layout database for equivalence
# ============================================================================

read_db $::env(DB_IN)

# Taps, fill and decaps carry no logic and have no timing view.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(CORE_WELLTAP|CORE_SPACER|CORE_ANTENNACELL|ENDCAP)} [$master getType]]} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(NETLIST_OUT)
