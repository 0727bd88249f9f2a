# ============================================================================
# recover_check.tcl : no recoverable SLVT or hold cell is left
# ============================================================================
# Reads a routed database in the functional and the scan shift mode, with
# the coupling counted on the full extraction, and applies the recovery
# criteria of flow/recover_procs.tcl:
#   - an SLVT cell outside the clock network is a candidate if its LVT twin
#     keeps every path through it and through the nets that drive it at the
#     margin of coupled setup at SS; each candidate is then swapped alone
#     and the whole design timed: it is recoverable if no endpoint falls
#     below its margin;
#   - a hold cell is a candidate if, at zero delay, it keeps every path
#     through it at the margin of coupled hold at FF and SS (and of setup);
#     the candidates are then removed for real, their nets routed again and
#     extracted, and the whole design timed: a set whose removal takes no
#     endpoint below its margin is recoverable; a set that does is split in
#     halves, down to single cells.
# The check fails if any cell is recoverable, and if more than
# recovery_settle_limit SLVT or hold cells are candidates (their removal is then not
# tried one by one). The report goes to CHECK_REPORT.

source flow/settings.tcl
source flow/recover_procs.tcl
set flow_stage recover

set database    [setting_from_env CHECK_DB     $results_dir/6_final.odb]
set report_file [setting_from_env CHECK_REPORT build/checks_950/recover_check.rpt]
set check_limit $recovery_settle_limit
file mkdir [file dirname $report_file]

load_recovery_session $database
set_routing_layers -signal $signal_layers -clock $clock_layers
# Fillers of a final database stand in the way of the removals' routes.
if {[llength [lmap inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isFiller]} continue; set inst }]]} {
  remove_fillers
}

coupled_extraction
set base [endpoint_slacks]
set lines {}
lappend lines "# [file tail $database]: coupled timing on the full extraction, functional and shift modes"
lappend lines [format "worst coupled setup at SS %+.1f ps, worst coupled hold at FF and SS %+.1f ps" \
                 [worst_of $base setup] [worst_of $base hold]]

# SLVT cells: candidates at their own pins, then each alone by the whole
# design
set slvt [slvt_cells]
set slvt_candidates {}
foreach name $slvt {
  set master [get_property [get_cells $name] ref_name]
  if {[try_lvt $name]} {
    lappend slvt_candidates $name
    replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
  }
}
lappend lines [format "SLVT cells outside the clock network: %d; candidates at their own pins: %d" \
                 [llength $slvt] [llength $slvt_candidates]]
set recoverable_slvt {}
if {[llength $slvt_candidates] > $check_limit} {
  lappend lines "SLVT candidates over the limit of $check_limit: their swaps were not tried one by one"
  set recoverable_slvt $slvt_candidates
} else {
  foreach name $slvt_candidates {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    replace_cell $cell [lindex [get_lib_cells */[lvt_twin $master]] 0]
    if {![llength [margin_losses $base [judged_slacks]]]} { lappend recoverable_slvt $name }
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
  }
  lappend lines [format "SLVT cells whose LVT twin keeps every margin: %d" [llength $recoverable_slvt]]
}
foreach name [lrange $recoverable_slvt 0 19] { lappend lines "  recoverable SLVT cell $name" }

# Hold cells: candidates at zero delay, then removal on the layout
set holds [hold_cell_names]
set candidates {}
foreach name $holds {
  if {[try_zero_delay $name]} { lappend candidates $name }
}
sta::remove_delay_slew_annotations
lappend lines [format "hold cells: %d; candidates at zero delay: %d" [llength $holds] [llength $candidates]]

set recoverable_hold {}
set tried 0
proc removal_keeps_margins {names} {
  global base results_dir tried
  incr tried
  layout_trial begin
  set violations [remove_and_route $names $results_dir/recover_check_drc.rpt]
  set lost [margin_losses $base [judged_slacks]]
  layout_trial undo
  expr {!$violations && ![llength $lost]}
}
proc find_recoverable {names} {
  global recoverable_hold
  if {![llength $names]} return
  if {[removal_keeps_margins $names]} {
    lappend recoverable_hold {*}$names
    return
  }
  if {[llength $names] == 1} return
  set half [expr {[llength $names] / 2}]
  find_recoverable [lrange $names 0 $half-1]
  find_recoverable [lrange $names $half end]
}
if {[llength $candidates] > $check_limit} {
  lappend lines "hold candidates over the limit of $check_limit: their removal was not tried"
  set recoverable_hold $candidates
} else {
  find_recoverable $candidates
  lappend lines [format "hold cells whose removal keeps every margin: %d (%d removals routed)" \
                   [llength $recoverable_hold] $tried]
}
foreach name [lrange $recoverable_hold 0 19] { lappend lines "  recoverable hold cell $name" }

set failed [expr {[llength $recoverable_slvt] || [llength $recoverable_hold]}]
lappend lines [expr {$failed ? "recovery check: FAIL" : "recovery check: pass"}]
set channel [open $report_file w]
foreach line $lines {
  puts $line
  puts $channel $line
}
close $channel
if {$failed} { exit 1 }
