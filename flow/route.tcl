# ============================================================================
# route.tcl : global route, repair, detailed route and antennas
# ============================================================================

source flow/settings.tcl
set flow_stage route

define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $results_dir/4_cts.odb
set ::clock_tree_built 1
foreach sdc $sdc_files { read_sdc $sdc }
set_propagated_clock [all_clocks]
if {[info exists ::env(STAGE_HOOKS)]} { source $::env(STAGE_HOOKS) }

source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
source flow/stage_procs.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The router writes the congestion report only when some gcell edge is over
# its capacity. The placement is saved for the congestion map in any case,
# and detailed routing never starts on an overflowing route.
set congestion_report $results_dir/5_route_congestion.rpt
file delete -force $congestion_report
set routed [catch {
  global_route \
    -guide_file $results_dir/5_route.guide \
    -congestion_report_file $congestion_report \
    -verbose
} message]
write_db  $results_dir/5_1_global.odb
write_def $results_dir/5_1_global.def
if {$routed != 0} { error "global route: $message" }

set overflow 0
if {[file exists $congestion_report]} {
  set report [open $congestion_report]
  set overflow [regexp -all -line {^violation type:} [read $report]]
  close $report
}
puts "global route: $overflow congested gcell edges"

estimate_parasitics -global_routing
report_stage "global route"

if {$overflow} {
  error "global route leaves $overflow congested gcell edges, see $congestion_report"
}

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

# The scan enable tree is repaired with its case analysis lifted, as in the
# clock tree stage.
global_route -start_incremental
unset_case_analysis [get_ports $scan_enable_port]
repair_design
foreach sdc $sdc_files { read_sdc $sdc }
set_propagated_clock [all_clocks]
repair_timing -setup {*}[setup_margin_option]

# Slow edges on data nets
sharpen_edges [$block getNets] $edge_slew_limit $edge_slack_limit $edge_input_guard

# Bank inputs keep more hold in hand. Where the settings leave hold to the
# repair on detailed routes, none is repaired here.
if {$global_route_hold_repair} {
  set memory_clock_pins [get_pins [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    string cat [$inst getName] / $memory_clock_pin
  }]]
  set_clock_uncertainty -hold $memory_hold_uncertainty $memory_clock_pins
  unset_dont_use $hold_cells
  hold_memory_join_nets 1
  repair_timing -hold -hold_margin $hold_margin
  hold_memory_join_nets 0
  set_dont_use $hold_cells
  unset_clock_uncertainty -hold $memory_clock_pins
}
buffer_bare_ports $port_buffer
detailed_placement
check_placement
global_route -end_incremental
write_db $results_dir/5_2_repair.odb

estimate_parasitics -global_routing
set worst [report_stage "global route repair"]
if {[dict get $worst setup slow] < -$route_setup_limit} {
  error "setup misses by [format %.1f [dict get $worst setup slow]] ps on global routes"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route \
  -output_drc $results_dir/5_route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer    [lindex [split $signal_layers -] 1] \
  -verbose 1

# ----------------------------------------------------------------------------
# Early-edge victims
# ----------------------------------------------------------------------------

# Where the settings ask, the data nets of paths that miss hold at FF with
# the coupling counted, and meet it without, get wider spacing and are
# routed again ahead of the repair (flow/victim_procs.tcl).
if {[info exists hold_victim_rule] && $hold_victim_rule ne ""} {
  source flow/victim_procs.tcl
  set victims [hold_victim_nets $hold_victim_margin]
  set violations [space_nets $victims $hold_victim_rule $hold_victim_spacing $results_dir/5_route_drc.rpt]
  puts "hold victims: [llength $victims] nets spaced, $violations routing violations"
}

# ----------------------------------------------------------------------------
# Repair on detailed routes
# ----------------------------------------------------------------------------

# The repair routes again and writes the router's report anew. Outputs that
# leave by a bus of parallel wires may keep more hold in hand during the
# repair, by a stricter minimum output delay, because coupling hastens their
# early edges most. The constraints are read again after it.
if {$routed_repair_rounds > 0} {
  if {$routed_port_hold_margin > 0} {
    set_output_delay {*}[at_mean_arrival clk] -min -$routed_port_hold_margin \
      [get_ports $routed_port_hold_ports]
  }
  hold_memory_join_nets 1
  repair_on_routes $routed_repair_rounds $results_dir/5_route_drc.rpt
  hold_memory_join_nets 0
  foreach sdc $sdc_files { read_sdc $sdc }
  set_propagated_clock [all_clocks]
}

# Violations left by the router, and those at memory pins
set violations [detailed_route_num_drvs]
set report [open $results_dir/5_route_drc.rpt]
set markers [regexp -all -inline -line \
  {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} [read $report]]
close $report
if {[llength $markers] / 5 != $violations} {
  error "detailed route: $violations violations, [expr {[llength $markers] / 5}] read from the report"
}
set memory_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    lappend memory_pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set at_pins 0
foreach {match x0 y0 x1 y1} $markers {
  lassign [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }] x0 y0 x1 y1
  foreach pin $memory_pins {
    lassign $pin px0 py0 px1 py1
    if {$x0 <= $px1 && $px0 <= $x1 && $y0 <= $py1 && $py0 <= $y1} {
      incr at_pins
      break
    }
  }
}
puts "detailed route: $violations violations, $at_pins of them at memory pins"

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The technology LEF of the kit carries no antenna rules and the library has
# no diode, so the check is expected to find nothing.
check_antennas -report_file $results_dir/5_route_antenna.rpt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# The database is written ahead of extraction, which drops the patches that
# detailed routing leaves.
write_db  $results_dir/5_route.odb
write_def $results_dir/5_route.def

extract_parasitics -ext_model_file $rcx_rules -for_timing
report_stage "detailed route"
report_memory_hold "detailed route"
report_design_area
report_checks -path_delay max -group_path_count 10 -sort_by_slack \
  -fields {fanout capacitance} > $results_dir/5_route_timing.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack \
  > $results_dir/5_route_hold.rpt
