# ============================================================================
# eco_b1_check.tcl : rule check of the spliced layout
# ============================================================================

source flow/settings.tcl
set flow_stage eco_b1

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $results_dir/4_spliced.def
if {[info exists ::env(STAGE_HOOKS)]} { source $::env(STAGE_HOOKS) }

# The router of the held session does not apply every end-of-line rule
# against fixed wiring, so the spliced layout is checked as a whole.
detailed_route -check_only -output_drc $results_dir/4_splice_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer    [lindex [split $signal_layers -] 1]
set violations [detailed_route_num_drvs]
puts "eco b1: the spliced layout has $violations violations"

set channel [open $results_dir/4_splice_count.txt w]
puts $channel $violations
close $channel
