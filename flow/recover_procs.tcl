# ============================================================================
# recover_procs.tcl : recovery criteria of a routed grade
# ============================================================================
# Shared by the recovery stage (flow/recover.tcl) and its check
# (flow/recover_check.tcl). Timing is the crosstalk estimate's: the router's
# full extraction with the coupling counted, in the functional and the scan
# shift mode. Every path keeps recovery_margin of coupled setup slack at SS
# and of coupled hold slack at FF and SS; bank input pins thereby keep more
# than their own hold need. Clock-network cells keep their threshold voltage.

# Sessions of both modes: scenes slow and fast time the functional mode,
# shift_slow and shift_fast the scan shift mode.
proc load_recovery_session {database} {
  global slow_libs fast_libs sdc_files shift_sdc_files rc_script
  define_corners slow fast
  foreach lib $slow_libs { read_liberty -corner slow $lib }
  foreach lib $fast_libs { read_liberty -corner fast $lib }
  read_db $database
  set ::clock_tree_built 1
  set_mode func
  foreach sdc $sdc_files { read_sdc $sdc }
  set_propagated_clock [all_clocks]
  foreach sdc $shift_sdc_files { read_sdc -mode shift $sdc }
  set_mode shift
  set_propagated_clock [all_clocks]
  set_mode func
  define_scene shift_slow -mode shift -liberty $slow_libs
  define_scene shift_fast -mode shift -liberty $fast_libs
  if {[info exists ::env(STAGE_HOOKS)]} { source $::env(STAGE_HOOKS) }
  source $rc_script
}

set setup_scenes {slow shift_slow}
set hold_scenes  {fast slow shift_fast shift_slow}

# Full extraction with the coupling kept, timed with the coupling counted
proc coupled_extraction {} {
  global rcx_rules
  coupled_recovery_timing
  extract_parasitics -ext_model_file $rcx_rules -for_timing -pairs
}

# Worst slack of each endpoint in ps, as a dictionary {setup|hold} -> pin.
# With a limit, only the endpoints under it are read, and of a kind with
# none the worst endpoint alone: enough for margin_losses against a full
# reading, and far quicker.
proc endpoint_slacks {{limit 1e30}} {
  global setup_scenes hold_scenes
  set result [dict create setup {} hold {}]
  foreach {kind path scenes} [list setup max $setup_scenes hold min $hold_scenes] {
    set ends [find_timing_paths -path_delay $path -scenes $scenes -group_path_count 100000000 \
                -endpoint_path_count 1 -slack_max $limit]
    if {![llength $ends]} {
      set ends [find_timing_paths -path_delay $path -scenes $scenes -group_path_count 1 \
                  -endpoint_path_count 1 -slack_max 1e30]
    }
    if {![llength $ends]} { error "recovery: no $kind path" }
    foreach end $ends {
      set pin [get_full_name [$end pin]]
      set slack [expr {[$end slack] * 1e12}]
      if {![dict exists $result $kind $pin] || $slack < [dict get $result $kind $pin]} {
        dict set result $kind $pin $slack
      }
    }
  }
  return $result
}

# A reading of the endpoints that margin_losses can judge
proc judged_slacks {} {
  endpoint_slacks $::recovery_margin
}

# Endpoints that a change took below the margin: under it after, and worse
# than before by more than the timing's noise of recovery_noise ps, or below
# zero from zero or more
proc margin_losses {before after} {
  global recovery_margin recovery_noise
  set lost {}
  foreach kind {setup hold} {
    dict for {pin slack} [dict get $after $kind] {
      if {$slack >= $recovery_margin} continue
      if {![dict exists $before $kind $pin]} {
        lappend lost [list $kind $pin $slack new]
        continue
      }
      set old [dict get $before $kind $pin]
      if {$slack < $old - $recovery_noise || ($slack < 0 && $old >= 0)} {
        lappend lost [list $kind $pin $slack $old]
      }
    }
  }
  return $lost
}

proc worst_of {slacks kind} {
  tcl::mathfunc::min {*}[dict values [dict get $slacks $kind]]
}

# ----------------------------------------------------------------------------
# Threshold voltage
# ----------------------------------------------------------------------------

proc clock_network_cell {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

proc slvt_cells {} {
  lmap inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $master] || [[$inst getMaster] isFiller]
        || [[$inst getMaster] getType] ne "CORE" || [clock_network_cell $inst]} continue
    $inst getName
  }
}

proc lvt_twin {master} { regsub {_SL$} $master _L }

# Pins whose setup slack a change of the cell moves: its own, and the
# outputs of the cells that drive its inputs, whose other loads see its
# input capacitance
proc touched_pins {name} {
  set cell [get_cells $name]
  set pins [get_pins -of_objects $cell]
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"] {
      lappend pins $driver
    }
  }
  return $pins
}

proc worst_pin_setup {pins} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Changes the cell to its LVT twin if every path through it and through the
# nets that drive it keeps the margin of coupled setup; returns 1 if so.
proc try_lvt {name} {
  global recovery_margin
  set cell [get_cells $name]
  set master [get_property $cell ref_name]
  set pins [touched_pins $name]
  if {[worst_pin_setup $pins] < $recovery_margin} { return 0 }
  replace_cell $cell [lindex [get_lib_cells */[lvt_twin $master]] 0]
  if {[worst_pin_setup $pins] >= $recovery_margin} { return 1 }
  replace_cell $cell [lindex [get_lib_cells */$master] 0]
  return 0
}

# ----------------------------------------------------------------------------
# Hold cells
# ----------------------------------------------------------------------------

proc hold_cell_names {} {
  lmap inst [[ord::get_db_block] getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
    $inst getName
  }
}

proc worst_pin_hold {pins} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# A hold cell next to a port stays, so that every port keeps a buffer of its
# own.
proc at_port {name} {
  set inst [[ord::get_db_block] findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]]} { return 1 }
  }
  return 0
}

# The calculated delays of a hold cell's arc, as set_assigned_delay takes
# them back: {scene min|max rise|fall value}
proc arc_delays {name} {
  set from [get_pins $name/A]
  set to   [get_pins $name/Y]
  with_output_to_variable text { report_edges -from $from -to $to }
  set scenes [lmap scene [sta::scenes] { $scene name }]
  set values {}
  foreach {match edge numbers} [regexp -all -inline -line {^\s+([\^v]) -> [\^v] ([-0-9.:]+)$} $text] {
    set numbers [split $numbers :]
    if {[llength $numbers] != 2 * [llength $scenes]} {
      error "recovery: [llength $numbers] delays of $name for [llength $scenes] scenes"
    }
    set index 0
    foreach scene $scenes {
      foreach minmax {min max} {
        lappend values [list $scene $minmax [expr {$edge eq "^" ? "rise" : "fall"}] [lindex $numbers $index]]
        incr index
      }
    }
  }
  if {[llength $values] != 4 * [llength $scenes]} { error "recovery: no arc delays of $name" }
  return $values
}

proc assign_arc {name values} {
  set from [get_pins $name/A]
  set to   [get_pins $name/Y]
  foreach entry $values {
    lassign $entry scene minmax edge value
    set_assigned_delay -cell -scene $scene -$minmax -$edge -from $from -to $to $value
  }
}

# With its delay taken to zero, does every path through the cell and
# through the net that drives it keep the margin of coupled hold, and of
# coupled setup? The zero stays if so (returns 1); else the calculated
# delays are assigned back (returns 0). A delay of zero keeps the cell's
# wires: the incremental route that removes it then decides.
proc try_zero_delay {name} {
  global recovery_margin
  if {[at_port $name]} { return 0 }
  set pins [touched_pins $name]
  if {[worst_pin_hold $pins] < $recovery_margin} { return 0 }
  set delays [arc_delays $name]
  assign_arc $name [lmap entry $delays { lreplace $entry 3 3 0 }]
  if {[worst_pin_hold $pins] >= $recovery_margin && [worst_pin_setup $pins] >= $recovery_margin} {
    return 1
  }
  assign_arc $name $delays
  return 0
}

# ----------------------------------------------------------------------------
# Removal on the routed layout
# ----------------------------------------------------------------------------

# Removes the hold cells, routes the changed nets again and extracts in
# full. Returns the router's violations.
proc remove_and_route {names drc_report} {
  global signal_layers
  sta::remove_delay_slew_annotations
  global_route -start_incremental
  remove_buffers $names
  global_route -end_incremental
  detailed_route -output_drc $drc_report \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer    [lindex [split $signal_layers -] 1] \
    -verbose 0
  set violations [detailed_route_num_drvs]
  coupled_extraction
  return $violations
}
