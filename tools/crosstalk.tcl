# ============================================================================
# crosstalk.tcl : routed timing with the router's coupling model on
# ============================================================================

# The layout stages time without coupling from the clock tree on, because
# sign-off times without it. This estimate reads the final database again
# and times it twice with the same share of late data as the layout stages
# (0.94): once without coupling (-coupling 1), as a baseline, and once with
# the coupling model as sign-off would find it (-coupling 2). Setup at SS and
# hold at FF are reported with the number of failing endpoints.

source flow/settings.tcl

set database    [setting_from_env XTALK_DB     $results_dir/6_final.odb]
set report_file [setting_from_env XTALK_REPORT build/checks/crosstalk.rpt]

define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $database
set ::clock_tree_built 1
foreach sdc $sdc_files { read_sdc $sdc }
set_propagated_clock [all_clocks]
source $rc_script

# ----------------------------------------------------------------------------
# Worst slack and failing endpoints
# ----------------------------------------------------------------------------

proc endpoint_figures {kind scene} {
  set path [expr {$kind eq "setup" ? "max" : "min"}]
  set ends [find_timing_paths -path_delay $path -scenes $scene \
              -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e30]
  if {![llength $ends]} { error "crosstalk: no $kind path at $scene" }
  set worst ""
  set failing 0
  foreach end $ends {
    set slack [expr {[$end slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    if {$slack < 0} { incr failing }
  }
  list $worst $failing [llength $ends]
}

file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel "# [file tail $database], router's extraction, late data share 0.94"
foreach {model coupling} {"no coupling" 1 "coupling" 2} {
  set_signoff_aim -share 0.94 -coupling $coupling
  extract_parasitics -ext_model_file $rcx_rules -for_timing
  foreach {kind scene} {setup slow hold fast hold slow setup fast} {
    lassign [endpoint_figures $kind $scene] worst failing total
    set line [format "%-11s %-5s %-4s worst slack %+7.1f ps  failing endpoints %5d of %d" \
                $model $kind $scene $worst $failing $total]
    puts $line
    puts $channel $line
  }
}
close $channel
