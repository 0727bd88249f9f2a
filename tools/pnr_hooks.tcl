# ============================================================================
# pnr_hooks.tcl : the router's own settings for the layout stages
# ============================================================================

# Timing aims at the sign-off reading once constraints are loaded. From the
# clock tree on, coupling between wires is left out: sign-off times without
# it, and repairs would otherwise add buffers against it that no limit asks.
if {[llength [all_clocks]]} {
  if {[info exists ::flow_stage] && $::flow_stage eq "handoff"} {
    set_signoff_aim -off
  } elseif {[info exists ::flow_stage]} {
    set_signoff_aim -coupling 1
  } else {
    set_signoff_aim
  }
}

# Hand-off views are timed by the tables alone, as the chip times them. The
# aim that the routed database carries would take the late data of the
# timing models off the tables (share 0.94), and inputs of a gate that carry
# one signal would switch together, which plain OpenSTA does not model.
if {[info exists ::flow_stage] && $::flow_stage eq "handoff"} {
  set_joint_inputs 0
}

# ----------------------------------------------------------------------------
# Repairs
# ----------------------------------------------------------------------------

# Repairs otherwise take out the port buffers that the clock tree stage puts
# in where they do not gain time, which sign-off requires at every port.
if {[info exists ::flow_stage]} {
  set_opt_config -keep_port_buffers 1
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree builder spends skew on data paths unless it is bounded. At 25 ps
# the record stages, which copy whole records between gated branches, paid
# that skew back in hold: about 1,700 delay cells more than at 10 ps, for no
# setup gained. Port registers must also stay within 30 ps of the mean.
if {[info exists ::flow_stage] && $::flow_stage eq "cts"} {
  lappend ::tree_options -max_skew 10
}
