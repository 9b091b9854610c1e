# ============================================================================
# eco.tcl : the router's own commands for the functional ECO
# ============================================================================

# eco/mxq_slice.tcl calls these procedures, so that it names no command that
# OpenROAD lacks. laypnr's update_netlist makes a routed design take on a
# new netlist, its trials take an edit back with the wires, and follow_edits
# places the changed cells and routes the changed nets within one
# incremental global route, which global_route -end_incremental closes.

# Opens the incremental session of the edits
proc eco_open_edits {} {
  follow_edits
}

# The new netlist as a trial, to be read and then taken back
proc eco_netlist_trial {netlist} {
  begin_trial
  update_netlist $netlist
}

proc eco_undo_trial {} {
  end_trial -undo
}

# Legal places for the cells that changed and global routes for the nets
# that changed; returns overflow, edges, setup, hold and tns
proc eco_follow_edits {} {
  return [follow_edits]
}
