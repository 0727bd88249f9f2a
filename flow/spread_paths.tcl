# ============================================================================
# spread_paths.tcl : coupled setup of the worst endpoints of one build
# ============================================================================
# Reads one final database in the functional mode and writes, for the
# endpoints named in SPREAD_ENDPOINTS and the ten worst coupled endpoints at
# SS, the coupled and the uncoupled setup slack, and the place of each cell
# on the coupled worst path. Builds with other seeds are compared from these
# tables (make mfe-950-spread).

source flow/settings.tcl

set database    [setting_from_env SPREAD_DB    $results_dir/6_final.odb]
set table_file  [setting_from_env SPREAD_TABLE build/checks_950/spread.tsv]
set named       [setting_from_env SPREAD_ENDPOINTS {}]

define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $database
set ::clock_tree_built 1
foreach sdc $sdc_files { read_sdc $sdc }
set_propagated_clock [all_clocks]
source $::env(STAGE_HOOKS)
source $rc_script
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc endpoint_object {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} { return $pin }
  get_ports $name
}

proc worst_slack_to {name} {
  set ends [find_timing_paths -path_delay max -scenes slow -to [endpoint_object $name] -group_path_count 1]
  if {![llength $ends]} { error "spread: no setup path to $name" }
  expr {[[lindex $ends 0] slack] * 1e12}
}

# Coupled timing
crosstalk_aim 1
extract_parasitics -ext_model_file $rcx_rules -for_timing -pairs
set endpoints $named
foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1] {
  set name [get_full_name [$end pin]]
  if {$name ni $endpoints} { lappend endpoints $name }
}
set coupled [dict create]
set places  [dict create]
foreach name $endpoints {
  dict set coupled $name [worst_slack_to $name]
  set end [lindex [find_timing_paths -path_delay max -scenes slow -to [endpoint_object $name]] 0]
  set cells {}
  foreach point [[$end path] pins] {
    set pin_name [get_full_name $point]
    if {[string first / $pin_name] < 0} continue
    set inst [$block findInst [file dirname $pin_name]]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm [file tail $pin_name]]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
    lassign [$inst getLocation] x y
    lappend cells [format "%s@%.0f,%.0f" [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  dict set places $name [join $cells " "]
}

# Uncoupled timing of the same endpoints
crosstalk_aim 0
extract_parasitics -ext_model_file $rcx_rules -for_timing

file mkdir [file dirname $table_file]
set table [open $table_file w]
puts $table "endpoint\tuncoupled\tcoupled\tloss\tpath"
foreach name $endpoints {
  set plain [worst_slack_to $name]
  set with  [dict get $coupled $name]
  puts $table [format "%s\t%.1f\t%.1f\t%.1f\t%s" $name $plain $with [expr {$plain - $with}] [dict get $places $name]]
}
close $table
puts "spread: [llength $endpoints] endpoints written to $table_file"
