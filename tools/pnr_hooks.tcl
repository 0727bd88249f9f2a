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

# Long late nets keep the tracks beside them free where the settings ask.
if {[info exists ::flow_stage] && $::flow_stage eq "route" && $::wide_late_nets} {
  set_opt_config -wide_late_nets 1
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

# ----------------------------------------------------------------------------
# Repair on detailed routes
# ----------------------------------------------------------------------------

# Rounds of setup and hold repair on extracted wires, each routed and
# extracted again, and taken back where it loses. They serve a grade that
# closes with the coupling counted, so they take the crosstalk estimate's aim
# (-coupling 2 at a late data share of 0.94; with coupling the share would
# otherwise rise to 1.04 for the memories' slew marks), and the stage's own
# aim is restored after. The router's last report of violations goes to
# drc_report.
proc repair_on_routes {rounds drc_report} {
  set_signoff_aim -share 0.94 -coupling 2
  repair_routed_timing -rounds $rounds -more_rounds -all_gains \
    -extract_args [list -ext_model_file $::rcx_rules] \
    -setup_margin $::routed_setup_margin \
    -hold_margin $::routed_hold_margin \
    -route_args [list -output_drc $drc_report]
  set_signoff_aim -coupling 1
}
