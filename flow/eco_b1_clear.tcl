# ============================================================================
# eco_b1_clear.tcl : router pass over the best splice of the rounds
# ============================================================================

source flow/settings.tcl
source eco/settings_b1.tcl
set flow_stage eco_b1

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(B1_SPLICED)
if {[info exists ::env(STAGE_HOOKS)]} { source $::env(STAGE_HOOKS) }

# Every net is regular wiring here, so the router applies every rule
# between new and held wires and repairs near the violations alone. It may
# move an unchanged wire there, and nets_moved.txt lists each such net.
detailed_route -output_drc $results_dir/4_clear_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer    [lindex [split $signal_layers -] 1] \
  -bridge_antennas -no_timing -verbose 1
set violations [detailed_route_num_drvs]
puts "eco b1: $violations violations after the clearing pass"
if {$violations} { error "eco b1: $violations routing violations after the clearing pass" }

write_def $::env(B1_CLEARED)
