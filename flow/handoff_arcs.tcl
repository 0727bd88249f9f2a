# ============================================================================
# handoff_arcs.tcl : the arcs that the model writer leaves out
# ============================================================================

# Disables, in a linked and constrained OpenSTA session, the arcs that the
# model writer leaves out and flat timing follows: arcs from one output of a
# cell to another (CON to SN of the full and half adders), and arcs whose
# input case analysis holds, alone or with other inputs of the cell, through
# which OpenSTA passes the slew of the held net. Arcs held through another
# pin, and the conditional checks of the
# scan flops and clock gates, stay as they are. Returns the number of
# output-to-output arcs and of held arcs disabled.
proc disable_writer_arcs {} {
  set output_arcs 0
  set held_arcs 0
  set output_pairs [dict create]
  foreach cell [get_lib_cells */*] {
    foreach arc_set [$cell timing_arc_sets] {
      set from [$arc_set from]
      if {$from eq "NULL" || [get_property $from direction] ne "output"} continue
      dict set output_pairs [get_name $cell] [get_name $from] [get_name [$arc_set to]] 1
    }
  }
  dict for {cell_name pairs} $output_pairs {
    set instances [get_cells -hierarchical -quiet -filter "ref_name == $cell_name"]
    if {![llength $instances]} continue
    dict for {from targets} $pairs {
      foreach to [dict keys $targets] {
        set_disable_timing -from $from -to $to $instances
        incr output_arcs [llength $instances]
      }
    }
  }

  with_output_to_variable held { report_disabled_edges }
  foreach line [split $held "\n"] {
    if {![regexp {^(\S+) (\S+) (\S+) constant ((?:\S+=[01] ?)+)$} $line -> instance from to pins]} continue
    if {[string first / $instance] >= 0} continue
    set held_pins [lmap pair [split [string trim $pins]] { lindex [split $pair =] 0 }]
    if {$from ni $held_pins} continue
    set_disable_timing -from $from -to $to [get_cells $instance]
    incr held_arcs
  }
  list $output_arcs $held_arcs
}
