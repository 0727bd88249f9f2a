# ============================================================================
# eco_b1_cells.tcl : placement and routing of revision B1's new cells
# ============================================================================

# Sourced by eco_b1.tcl once the netlist holds the change on new cells.

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Every base cell is locked, so the legalizer moves only new cells. Where
# that fails, the base cells within the unlock distance of the new ones are
# freed for one more try, and every cell that moves is counted.
set statuses [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $used $inst] >= 0} continue
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
if {[catch { detailed_placement } message]} {
  puts "eco b1: legalization with every base cell locked failed ($message)"
  set reach [expr {round($b1_unlock_distance * $dbu)}]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "LOCKED"} continue
    lassign [$inst getLocation] x y
    foreach cell $used {
      lassign [$cell getLocation] cx cy
      if {abs($x - $cx) < $reach && abs($y - $cy) < $reach} {
        $inst setPlacementStatus PLACED
        break
      }
    }
  }
  detailed_placement
}
dict for {name status} $statuses {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { $inst setPlacementStatus $status }
}

# ----------------------------------------------------------------------------
# Repair of the new cells and nets
# ----------------------------------------------------------------------------

# The base cells and nets are kept as they are. Repairs buffer and size only
# what the fix added: the gates are x1 cells of the spare types, and the
# state and status nets reach across the sequencer.
set added_names [dict create]
foreach inst $used { dict set added_names [$inst getName] 1 }
foreach cell [get_cells *] {
  if {![dict exists $added_names [get_full_name $cell]]} { set_dont_touch $cell }
}
foreach net [get_nets *] {
  if {![dict exists $touched [get_full_name $net]]} { set_dont_touch $net }
}
unset_case_analysis [get_ports $scan_enable_port]
repair_design
foreach sdc $sdc_files { read_sdc $sdc }
set_propagated_clock [all_clocks]
repair_timing -setup
sharpen_edges [lmap net [dict values $touched] {
  if {[catch { net_driver $net } driver] || $driver eq ""} continue
  if {[dict exists $start [[$driver getInst] getName]]} continue
  set net
}] $edge_slew_limit $edge_slack_limit $edge_input_guard
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $b1_hold_margin
set_dont_use $hold_cells
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]

foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} continue
  if {[lsearch -exact $used $inst] < 0} { lappend used $inst }
  foreach iterm [$inst getITerms] { mark [$iterm getNet] }
}
foreach inst [$block getInsts] {
  if {[lsearch -exact $used $inst] >= 0 || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {name status} $statuses {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { $inst setPlacementStatus $status }
}
check_placement

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

# Moved and resized cells get their nets routed again too.
set moved 0
set resized 0
dict for {name entry} $start {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  lassign $entry x y orient master_name
  set changed 0
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    incr moved
    set changed 1
  }
  if {[[$inst getMaster] getName] ne $master_name} {
    incr resized
    set changed 1
  }
  if {$changed} {
    foreach iterm [$inst getITerms] { mark [$iterm getNet] }
  }
}

set rerouted 0
dict for {name net} $touched {
  if {[catch { $net getName }]} continue
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
global_route -end_incremental

puts [format "eco b1: %d cells added, 0 removed, %d moved, %d resized, %d nets routed again" \
        [llength $used] $moved $resized $rerouted]

detailed_route \
  -output_drc $results_dir/5_route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer    [lindex [split $signal_layers -] 1] \
  -verbose 1
set violations [detailed_route_num_drvs]
puts "eco b1: detailed route leaves $violations violations"
if {$violations} { error "eco b1: $violations routing violations" }

filler_placement $fill_cells
global_connect
check_placement

set channel [open $results_dir/cells_added.txt w]
puts $channel [join [lsort [lmap inst $used { $inst getName }]] "\n"]
close $channel

write_def $results_dir/final.def
