# ============================================================================
# trial_classes.tcl : coupled estimate by path class on global routes
# ============================================================================

# A trial is judged before detailed routing: the database after repair on
# global routes is routed globally again, and timed with the router's
# coupling model as sign-off would find it (-coupling 2) and without it
# (-coupling 1), at the late data share of the layout stages (0.94).

source flow/settings.tcl
source flow/path_classes.tcl

set database    [setting_from_env TRIAL_DB     $results_dir/5_2_repair.odb]
set report_file [setting_from_env TRIAL_REPORT build/checks/trial_classes.rpt]

define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $database
set ::clock_tree_built 1
foreach sdc $sdc_files { read_sdc $sdc }
set_propagated_clock [all_clocks]
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route

proc worst_lines {label} {
  set lines {}
  foreach {kind path scene} {setup max slow hold min fast} {
    set ends [find_timing_paths -path_delay $path -scenes $scene -group_path_count 1000000 \
                -endpoint_path_count 1 -slack_max 1e30]
    if {![llength $ends]} { error "trial: no $kind path at $scene" }
    set slacks [lmap end $ends { expr {[$end slack] * 1e12} }]
    set failing [llength [lsearch -all -inline -regexp $slacks {^-}]]
    lappend lines [format "%-11s %-5s %-4s worst slack %+7.1f ps  failing endpoints %5d of %d" \
                     $label $kind $scene [tcl::mathfunc::min {*}$slacks] $failing [llength $slacks]]
  }
  return $lines
}

set lines {}
foreach {label coupling} {"no coupling" 1 coupling 2} {
  set_signoff_aim -share 0.94 -coupling $coupling
  estimate_parasitics -global_routing
  lappend lines {*}[worst_lines $label] {*}[path_class_lines $label]
}

file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel "# [file tail $database], global routes, late data share 0.94"
foreach line $lines {
  puts $line
  puts $channel $line
}
close $channel
