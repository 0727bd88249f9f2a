# ============================================================================
# eco_b1_finish.tcl : final views and reports of revision B1
# ============================================================================

source flow/settings.tcl
source eco/settings_b1.tcl
set flow_stage eco_b1

define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $results_dir/final.def
set ::clock_tree_built 1
foreach sdc $sdc_files { read_sdc $sdc }
set_propagated_clock [all_clocks]
if {[info exists ::env(STAGE_HOOKS)]} { source $::env(STAGE_HOOKS) }
source $rc_script
source flow/stage_procs.tcl

# The final wiring is checked once more as a whole, with no router pass.
detailed_route -check_only -output_drc $results_dir/5_route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer    [lindex [split $signal_layers -] 1]
set violations [detailed_route_num_drvs]
puts "eco b1: the spliced layout has $violations violations"
if {$violations} { error "eco b1: $violations routing violations" }
check_antennas -report_file $results_dir/5_route_antenna.rpt

write_db      $results_dir/6_final.odb
write_verilog $results_dir/final.v

exec klayout -zz -r flow/gds_merge.py \
  -rd design=$results_dir/final.def \
  -rd out=$results_dir/final.gds \
  -rd tech=$layout_tech \
  -rd lefs=[join [concat [list $tech_lef] $cell_lefs $macro_lefs]] \
  -rd layouts=[join $cell_gds] \
  -rd allow_empty=$gds_allow_empty >@ stdout 2>@ stderr

# Reports, with the paths through the spares
extract_parasitics -ext_model_file $rcx_rules -for_timing
report_stage "eco b1"
report_design_area
report_checks -path_delay max -group_path_count 10 -sort_by_slack \
  -fields {fanout capacitance} > $results_dir/6_final_timing.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack \
  > $results_dir/6_final_hold.rpt
set spares [lmap line [split [string trim [read [open $results_dir/spares_used.txt]]] "\n"] {
  lindex [split $line "\t"] 0
}]
report_checks -path_delay max -through [get_pins -of_objects [get_cells $spares]] \
  -group_path_count 40 -endpoint_path_count 1 -sort_by_slack -format end \
  > $results_dir/6_final_spares.rpt
