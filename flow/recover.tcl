# ============================================================================
# recover.tcl : recovery of SLVT and hold cells on the routed database
# ============================================================================
# A scripted ECO between detailed routing and the final stage, by the
# recovery criteria of flow/recover_procs.tcl. Every set of changes is
# judged by the whole design's coupled timing in both modes against the
# timing at the start of the stage, and undone where it loses an endpoint.
# An endpoint that the unchanged netlist, timed again, reads lower takes
# that reading as its reference.
# The log of every set goes to RESULTS/5_recover.tsv.

source flow/settings.tcl
source flow/recover_procs.tcl
set flow_stage recover

set database [setting_from_env ROUTED_DB $results_dir/5_route.odb]
set log_file $results_dir/5_recover.tsv
file mkdir $results_dir

load_recovery_session $database
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/stage_procs.tcl
set block [ord::get_db_block]

set log [open $log_file w]
puts $log "step\tbatch\tcells\tresult\tsetup_worst\thold_worst\tlosses\tnote\tseconds"
set began [clock seconds]
proc log_line {args} {
  global log began
  lappend args [expr {[clock seconds] - $began}]
  puts $log [join $args "\t"]
  flush $log
  puts "recovery: [join $args { }]"
}

coupled_extraction
set start [endpoint_slacks]
set current $start
set reference $start
log_line start 0 0 - [format %.1f [worst_of $start setup]] [format %.1f [worst_of $start hold]] 0 \
  "[llength [slvt_cells]] SLVT cells outside the clock network, [llength [hold_cell_names]] hold cells"

# ----------------------------------------------------------------------------
# Setup victims
# ----------------------------------------------------------------------------

# Paths that miss the margin of setup at SS only with the coupling counted
# have their data nets spaced and routed again (flow/victim_procs.tcl). The
# spacing stays if the worst coupled setup gains and no endpoint falls below
# its margin.
source flow/victim_procs.tcl
set victims [setup_victim_nets $recovery_margin $setup_scenes]
if {[llength $victims]} {
  layout_trial begin
  set violations [space_nets $victims setup_victim_space $setup_victim_spacing $results_dir/5_recover_drc.rpt]
  coupled_extraction
  set after [judged_slacks]
  set lost [margin_losses $reference $after]
  if {!$violations && ![llength $lost] && [worst_of $after setup] > [worst_of $current setup]} {
    layout_trial keep
    set current $after
    set result kept
  } else {
    layout_trial undo
    set result undone
  }
  log_line victims 0 [llength $victims] $result [format %.1f [worst_of $after setup]] \
    [format %.1f [worst_of $after hold]] [llength $lost] "$violations routing violations"
}

# ----------------------------------------------------------------------------
# Threshold voltage
# ----------------------------------------------------------------------------

proc swap_to {names suffix} {
  foreach name $names {
    set cell [get_cells $name]
    set master [regsub {_(SL|L)$} [get_property $cell ref_name] $suffix]
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
  }
}

# The box of a net's pins in database units
proc net_box {net} {
  set boxes [lmap iterm [$net getITerms] { [$iterm getInst] getBBox }]
  lappend boxes {*}[lmap bterm [$net getBTerms] { $bterm getBBox }]
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
  list $x0 $y0 $x1 $y1
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

proc endpoint_object {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} { return $pin }
  get_ports $name
}

# The swapped cells on the worst setup paths into the given endpoints, and
# those that load the nets of these paths, whose input capacitance the swap
# changed. Where none is, the loss came by the coupling: the swapped cells
# whose output nets lie beside the nets of each endpoint's worst path are
# taken instead.
proc swaps_behind {swapped pins} {
  global setup_scenes
  set block [ord::get_db_block]
  set suspects [dict create]
  set path_nets [dict create]
  foreach pin $pins {
    foreach end [find_timing_paths -path_delay max -scenes $setup_scenes -to [endpoint_object $pin] \
                   -group_path_count 20 -endpoint_path_count 20 -unique_paths_to_endpoint -slack_max 1e30] {
      set worst [expr {![dict exists $suspects @$pin]}]
      dict set suspects @$pin 1
      foreach point [[$end path] pins] {
        set name [get_full_name $point]
        if {[string first / $name] < 0} continue
        set inst [$block findInst [file dirname $name]]
        if {$inst eq "NULL"} continue
        dict set suspects [$inst getName] 1
        set iterm [$inst findITerm [file tail $name]]
        if {$iterm eq "NULL" || ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {$worst} { dict set path_nets [$net getName] $net }
        foreach load [$net getITerms] { dict set suspects [[$load getInst] getName] 1 }
      }
    }
  }
  set found [lmap name $swapped { expr {[dict exists $suspects $name] ? $name : [continue]} }]
  if {[llength $found]} { return $found }

  set reach [expr {2 * [$block getDbUnitsPerMicron]}]
  set boxes [lmap net [dict values $path_nets] { net_box $net }]
  lmap name $swapped {
    set net [output_net [$block findInst $name]]
    if {$net eq "NULL"} continue
    lassign [net_box $net] x0 y0 x1 y1
    set beside 0
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$x0 <= $bx1 + $reach && $bx0 <= $x1 + $reach && $y0 <= $by1 + $reach && $by0 <= $y1 + $reach} {
        set beside 1
        break
      }
    }
    if {!$beside} continue
    set name
  }
}

proc recover_threshold {step} {
  global current reference recovery_margin recovery_batch_guard recovery_batch_tries refused_lvt
  set names [slvt_cells]
  # Cells with far more slack than the margin change at once; the others
  # one at a time, each timed at its own pins and at the pins that drive it.
  set swapped {}
  set single {}
  foreach name $names {
    set refused [expr {[dict exists $refused_lvt $name] ? [dict get $refused_lvt $name] : 0}]
    if {$refused == 2} continue
    set slack [worst_pin_setup [touched_pins $name]]
    if {!$refused && $slack >= $recovery_margin + $recovery_batch_guard} {
      swap_to [list $name] _L
      lappend swapped $name
    } elseif {$slack >= $recovery_margin} {
      lappend single $name
    }
  }
  set batch [llength $swapped]
  set singles [dict create]
  foreach name $single {
    dict set singles $name 1
    if {[try_lvt $name]} { lappend swapped $name }
  }

  # Whole design: where endpoints fall below their margin, the swaps on
  # their worst paths are taken back and the design is timed again; after
  # recovery_batch_tries rounds every swap of the pass is. A cell taken back
  # from the batch is tried alone in the next pass, one tried alone is
  # refused.
  set tried [llength $swapped]
  set round 0
  while 1 {
    set after [judged_slacks]
    set lost [margin_losses $reference $after]
    if {![llength $lost]} break
    # With no swap of the pass left the netlist is that of the last kept
    # state, and the losses are the coupled timing's own spread: the
    # endpoints take the new reading as their reference.
    if {![llength $swapped]} {
      foreach entry $lost {
        lassign $entry kind pin slack
        dict set reference $kind $pin $slack
      }
      log_line $step $round 0 noise [format %.1f [worst_of $after setup]] \
        [format %.1f [worst_of $after hold]] [llength $lost] "no swap left, the reference timed again"
      break
    }
    incr round
    set back [swaps_behind $swapped [lmap entry $lost { lindex $entry 1 }]]
    if {![llength $back] || $round >= $recovery_batch_tries} { set back $swapped }
    swap_to $back _SL
    set taken_back [dict create]
    foreach name $back {
      dict set taken_back $name 1
      dict set refused_lvt $name [expr {[dict exists $singles $name] ? 2 : 1}]
    }
    set swapped [lmap name $swapped { expr {[dict exists $taken_back $name] ? [continue] : $name} }]
    log_line $step $round [llength $back] undone [format %.1f [worst_of $after setup]] \
      [format %.1f [worst_of $after hold]] [llength $lost] "swaps on the paths of the endpoints lost"
  }
  set current $after
  foreach name $swapped { dict unset refused_lvt $name }
  log_line $step 0 [llength $swapped] kept [format %.1f [worst_of $after setup]] \
    [format %.1f [worst_of $after hold]] 0 \
    "of [llength $names] SLVT cells to LVT ($tried tried, $batch at once, [llength $single] one by one)"
  return [llength $swapped]
}

# Passes go on while they swap cells, since swaps taken back free others.
proc recover_thresholds {step} {
  for {set pass 1} {$pass <= 3} {incr pass} {
    if {![recover_threshold "$step $pass"]} break
  }
}

set refused_lvt [dict create]
recover_thresholds threshold

# ----------------------------------------------------------------------------
# Hold cells
# ----------------------------------------------------------------------------

# Endpoints behind each chosen cell, for the batches that lose some
proc endpoints_behind {name} {
  set ends {}
  foreach end [find_timing_paths -path_delay min -scenes $::hold_scenes -through [get_pins $name/Y] \
                 -group_path_count 1000 -endpoint_path_count 1 -slack_max 1e30] {
    lappend ends [get_full_name [$end pin]]
  }
  return $ends
}

set refused [dict create]
set batch 0
for {set pass 1} {$pass <= $recovery_hold_passes} {incr pass} {
  set chosen {}
  foreach name [hold_cell_names] {
    if {[dict exists $refused $name]} continue
    if {[try_zero_delay $name]} { lappend chosen $name }
  }
  sta::remove_delay_slew_annotations
  if {![llength $chosen]} {
    log_line hold $pass 0 "none chosen" [format %.1f [worst_of $current setup]] \
      [format %.1f [worst_of $current hold]] 0 ""
    break
  }
  set behind [dict create]
  foreach name $chosen { dict set behind $name [endpoints_behind $name] }

  set tries 0
  while {[llength $chosen] && $tries < $recovery_batch_tries} {
    incr batch
    incr tries
    layout_trial begin
    set violations [remove_and_route $chosen $results_dir/5_recover_drc.rpt]
    set after [judged_slacks]
    set lost [margin_losses $reference $after]
    if {!$violations && ![llength $lost]} {
      layout_trial keep
      set current $after
      log_line hold $batch [llength $chosen] kept [format %.1f [worst_of $after setup]] \
        [format %.1f [worst_of $after hold]] 0 "pass $pass"
      set chosen {}
      break
    }
    layout_trial undo
    set back [judged_slacks]
    if {abs([worst_of $back setup] - [worst_of $current setup]) > 0.05
        || abs([worst_of $back hold] - [worst_of $current hold]) > 0.05} {
      error "recovery: the undone batch left other timing than before it"
    }
    # The cells behind the lost endpoints are refused; where none is, half
    # of the batch is tried.
    set lost_pins [lmap entry $lost { lindex $entry 1 }]
    set keep {}
    set dropped 0
    foreach name $chosen {
      set hit 0
      foreach pin [dict get $behind $name] {
        if {$pin in $lost_pins} { set hit 1; break }
      }
      if {$hit} {
        dict set refused $name 1
        incr dropped
      } else {
        lappend keep $name
      }
    }
    if {!$dropped || $violations} {
      set keep [lrange $keep 0 [expr {[llength $keep] / 2 - 1}]]
    }
    log_line hold $batch [llength $chosen] undone [format %.1f [worst_of $after setup]] \
      [format %.1f [worst_of $after hold]] [llength $lost] \
      "pass $pass, $violations routing violations, $dropped cells refused, [llength $keep] to try"
    set chosen $keep
  }
}

recover_thresholds threshold_again

# Last, as the recovery check judges the final database: every SLVT cell
# that passes at its own pins is tried alone against a full reading of the
# design as it stands, and kept where no endpoint is lost. Passes go on
# while they keep a cell, at most recovery_settle_passes, and each tries at
# most recovery_settle_limit cells.
proc settle_pass {pass} {
  global current reference recovery_settle_limit
  set reference [endpoint_slacks]
  set candidates {}
  foreach name [slvt_cells] {
    if {[try_lvt $name]} {
      swap_to [list $name] _SL
      lappend candidates $name
    }
  }
  set tried 0
  set kept 0
  foreach name $candidates {
    if {$tried >= $recovery_settle_limit} break
    incr tried
    if {![try_lvt $name]} continue
    set after [judged_slacks]
    if {[llength [margin_losses $reference $after]]} {
      swap_to [list $name] _SL
      continue
    }
    set current $after
    incr kept
  }
  log_line settle $pass $kept kept [format %.1f [worst_of $current setup]] \
    [format %.1f [worst_of $current hold]] 0 \
    "of [llength $candidates] SLVT cells that pass at their own pins, each alone, [expr {[llength $candidates] - $tried}] untried"
  return $kept
}

for {set pass 1} {$pass <= $recovery_settle_passes} {incr pass} {
  if {![settle_pass $pass]} break
}


# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

set final [endpoint_slacks]
log_line end 0 0 - [format %.1f [worst_of $final setup]] [format %.1f [worst_of $final hold]] \
  [llength [margin_losses $start $final]] \
  "[llength [slvt_cells]] SLVT cells outside the clock network, [llength [hold_cell_names]] hold cells"
close $log

check_placement
write_db  $results_dir/5_route.odb
write_def $results_dir/5_route.def
report_stage "recovery"
report_design_area
