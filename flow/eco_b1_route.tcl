# ============================================================================
# eco_b1_route.tcl : routing of the changed nets alone
# ============================================================================

source flow/settings.tcl
source eco/settings_b1.tcl
set flow_stage eco_b1

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $results_dir/2_held.def
if {[info exists ::env(STAGE_HOOKS)]} { source $::env(STAGE_HOOKS) }

# Every unchanged net is special wiring here, so global routing and the
# router see its metal as fixed and route the changed nets alone. Global
# routes keep to the fix's layers, and the router follows them with the full
# range, which the ways into pins on M6 need.
set_routing_layers -signal $b1_route_layers -clock $b1_route_layers
global_route -guide_file $results_dir/3_routed.guide

detailed_route \
  -output_drc $results_dir/3_route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer    [lindex [split $signal_layers -] 1] \
  -bridge_antennas -no_timing -droute_end_iter 12 \
  -verbose 1
set violations [detailed_route_num_drvs]
puts "eco b1: detailed route leaves $violations violations"
if {$violations} { puts "eco b1: WARNING $violations violations left, see $results_dir/3_route_drc.rpt" }

write_def $results_dir/3_routed.def
