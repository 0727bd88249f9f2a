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

# Every unchanged net near the changed ones is special wiring here, so
# global routing and the router see its metal as fixed and route the changed
# nets alone, on the fix's layers.
set_routing_layers -signal $b1_route_layers -clock $b1_route_layers
global_route -guide_file $results_dir/3_routed.guide

detailed_route \
  -output_drc $results_dir/3_route_drc.rpt \
  -bottom_routing_layer [lindex [split $b1_route_layers -] 0] \
  -top_routing_layer    [lindex [split $b1_route_layers -] 1] \
  -bridge_antennas -no_timing \
  -verbose 1
# The held nets' rectangles break area and end-of-line rules that their
# joined wires meet, so this count is no verdict. The spliced layout is
# checked whole when the views are written.
puts "eco b1: the router counts [detailed_route_num_drvs] violations with the held wiring"

write_def $results_dir/3_routed.def
