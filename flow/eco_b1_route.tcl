# ============================================================================
# eco_b1_route.tcl : routing of the new nets and branches alone
# ============================================================================

source flow/settings.tcl
source eco/settings_b1.tcl
set flow_stage eco_b1

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
# The first round routes every new net and branch from the scratch session;
# a later round reads the last round's session, in which only the flagged
# wires are unrouted.
set scratch_def [expr {[info exists ::env(B1_SESSION)] ? $::env(B1_SESSION) : "$results_dir/3_scratch.def"}]
set routed_def  [expr {[info exists ::env(B1_ROUTED)]  ? $::env(B1_ROUTED)  : "$results_dir/3_routed.def"}]
read_def $scratch_def
if {[info exists ::env(STAGE_HOOKS)]} { source $::env(STAGE_HOOKS) }

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# A later round's session holds the blockages that move new wires off held
# ones where the last round broke a rule (eco_reround.py).

# Long new wires get double spacing, so that they couple less to their
# neighbours.
set spaced 0
if {$b1_spaced_length ne ""} { create_ndr -name eco_b1_spaced -spacing *2 }
foreach net [expr {$b1_spaced_length eq "" ? {} : [$block getNets]}] {
  if {[$net isSpecial]} continue
  set boxes [lmap iterm [$net getITerms] { $iterm getBBox }]
  if {[llength $boxes] < 2} continue
  set xs [concat {*}[lmap box $boxes { list [$box xMin] [$box xMax] }]]
  set ys [concat {*}[lmap box $boxes { list [$box yMin] [$box yMax] }]]
  set length [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) +
                     ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
  if {$length < $b1_spaced_length} continue
  assign_ndr -ndr eco_b1_spaced -net [$net getName]
  incr spaced
}
puts "eco b1: $spaced nets routed with double spacing"

# Every unchanged net near the new wires is special wiring here, so global
# routing and the router see its metal as fixed and route the new nets and
# branches alone, on the fix's layers.
set_routing_layers -signal $b1_route_layers -clock $b1_route_layers
# The held wiring takes most of the capacity that global routing counts in
# the fix's layers, while the detailed router finds room between its wires.
global_route -guide_file [file rootname $routed_def].guide -allow_congestion

set bottom_layer [lindex [split $b1_route_layers -] 0]
set top_layer    [lindex [split $b1_route_layers -] 1]

# Count of the held wiring alone
detailed_route -check_only -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
set held_count [detailed_route_num_drvs]
set routed_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] > 1} { incr routed_nets }
}

# The router writes its last pass, and where the count jumps it stops right
# there, with several new nets stacked on one jog. A call that leaves more
# violations than it routed nets is therefore continued, at most twice.
for {set call 1} {$call <= 3} {incr call} {
  detailed_route \
    -output_drc $results_dir/3_route_drc.rpt \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -bridge_antennas -no_timing \
    -verbose 1
  set added [expr {[detailed_route_num_drvs] - $held_count}]
  puts "eco b1: call $call leaves $added violations over the held wiring's $held_count, $routed_nets nets routed"
  if {$added <= $routed_nets} break
}
# The held nets' rectangles break area and end-of-line rules that their
# joined wires meet, so this count is no verdict. The spliced layout is
# checked whole afterwards.
puts "eco b1: the router counts [detailed_route_num_drvs] violations with the held wiring"

write_def $routed_def
