# ============================================================================
# cts.tcl : clock trees, memory clocks and timing repair
# ============================================================================

source flow/settings.tcl
set flow_stage cts

define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $results_dir/3_place.odb
foreach sdc $sdc_files { read_sdc $sdc }

set tree_options {}
if {[info exists ::env(STAGE_HOOKS)]} { source $::env(STAGE_HOOKS) }

source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
source flow/stage_procs.tcl
source flow/netlist_procs.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

buffer_bare_ports $port_buffer
detailed_placement

# ----------------------------------------------------------------------------
# Memory clock pins
# ----------------------------------------------------------------------------

# The tree builder would give the memories a macro tree of their own, which
# clocks them well ahead of their port registers. Their clock pins are taken
# off the clock before the tree is built and driven from the register tree
# after.
set memories [lmap inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { set inst } else continue
}]
foreach memory $memories {
  [$memory findITerm $memory_clock_pin] disconnect
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

if {$clock_ndr ne ""} {
  lappend tree_options -apply_ndr $clock_ndr
}
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  {*}$tree_options

# ----------------------------------------------------------------------------
# Memories on the register tree
# ----------------------------------------------------------------------------

# A leaf is gated if a clock gate stands between it and the clock port.
proc gated {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq ""} { return 0 }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return 1 }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# Arrivals on the bare tree
proc rise_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene [get_pins $pin] }
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising arrival at $pin"
  }
  expr {($early + $late) / 2.0}
}

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_mean [mean_clock_arrival clk slow]

# Each memory clock pin loads as much as 50 flip-flops, so it gets a buffer
# of its own, placed at the pin and driven from a branch one level above the
# register leaves. The branch is the nearest ungated one whose leaves arrive
# close to the register mean, so the memory arrives with its port registers.
# The memories named by memory_clock_raised_cells hang one level higher, on
# the net that drives that branch, and arrive one buffer earlier.
set branches [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  set driver [net_driver [$pin getNet]]
  if {$driver eq ""} continue
  set leaf_buffer [$driver getInst]
  if {[$leaf_buffer findITerm A] eq "NULL"} continue
  set branch [[$leaf_buffer findITerm A] getNet]
  if {[dict exists $branches [$branch getName]] || [net_driver $branch] eq ""} continue
  if {[gated $branch]} continue
  set arrival [rise_arrival [$inst getName]/CLK slow]
  if {abs($arrival - $register_mean) > $memory_clock_window} continue
  dict set branches [$branch getName] [list $branch [$leaf_buffer getMaster]]
}
puts [format "memory clock: %d branches within %.0f ps of the register mean (%.1f ps)" \
        [dict size $branches] $memory_clock_window $register_mean]

set halo [expr {round($macro_halo * $dbu)}]
set index 0
foreach memory $memories {
  set pin     [$memory findITerm $memory_clock_pin]
  set box     [$memory getBBox]
  set pin_box [$pin getBBox]
  set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set nearest ""
  dict for {name entry} $branches {
    lassign $entry branch master
    set driver_box [[[net_driver $branch] getInst] getBBox]
    set distance [expr {abs([$driver_box xMin] - $pin_x) + abs([$driver_box yMin] - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      lassign $entry branch_net branch_master
    }
  }
  if {$nearest eq ""} { error "no branch of the register tree for [$memory getName]" }
  if {[string match $memory_clock_raised_cells [$memory getName]]} {
    set branch_net [[[[net_driver $branch_net] getInst] findITerm A] getNet]
  }

  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - $halo - [$branch_master getWidth]}]
  } else {
    set x [expr {[$box xMax] + $halo}]
  }
  set buffer [odb::dbInst_create $block $branch_master clkbuf_memory_$index]
  set net [odb::dbNet_create $block clknet_memory_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $branch_net
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "memory clock: %s from %s, %.1f um away" [$memory getName] \
          [$branch_net getName] [expr {double($nearest) / $dbu}]]
  incr index
}
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Scan chains along the clock tree
# ----------------------------------------------------------------------------

# Placement stitched the chains by location, before the tree existed, so most
# shift paths ran between leaves that share only the root of the tree. The
# OCV derate on the unshared branches then took about 18 ps of hold at FF,
# which delay cells had to give back. The chains are cut again from the tree:
# the flip-flops of each clock are listed leaf by leaf in depth-first order of
# its tree, later-arriving branches first, and the list is cut into that
# clock's chains. A shift path then runs inside one leaf, or between leaves
# that share all but their last buffers. Within a leaf the order is by nearest
# neighbour.
estimate_parasitics -placement

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc chain_cell {inst} {
  regexp {^(BUF|INV|CKINV|CKBUF)} [[$inst getMaster] getName]
}

# The scan input of the chain successor behind a net, through buffers and
# inverters
proc scan_load {net} {
  global scan_in_pin
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq $scan_in_pin && [[$inst getMaster] isSequential]} {
      return $iterm
    }
    if {[chain_cell $inst]} {
      set found [scan_load [[$inst findITerm Y] getNet]]
      if {$found ne ""} { return $found }
    }
  }
  return ""
}

# The pin on a net that leads to a port: the port itself, or the input of the
# buffer that drives it.
proc port_load {net bterm} {
  if {[$bterm getNet] eq $net} { return $bterm }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![chain_cell $inst]} continue
    if {[port_load [[$inst findITerm Y] getNet] $bterm] ne ""} { return $iterm }
  }
  return ""
}

proc remove_dead_buffers {nets} {
  set removed 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[llength [$net getBTerms]]} continue
    set loaded 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { set loaded 1 }
    }
    if {$loaded} continue
    set driver [net_driver $net]
    if {$driver eq "" || ![chain_cell [$driver getInst]]} continue
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    lappend nets $input
    incr removed
  }
  return $removed
}

# Depth-first walk of a clock tree from one net. Scan flip-flops are listed
# leaf by leaf, and the branches below a net are taken in order of falling
# arrival at FF.
proc tree_flops {net} {
  global scan_in_pin
  set flops {}
  set branches {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master isSequential] && [$inst findITerm $scan_in_pin] ne "NULL"} {
      lappend flops $inst
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set pin "[$inst getName]/[[$output getMTerm] getName]"
        lappend branches [list [$output getNet] [rise_arrival $pin fast]]
      }
    }
  }
  set order [nearest_order $flops]
  foreach branch [lsort -real -decreasing -index 1 $branches] {
    lappend order {*}[tree_flops [lindex $branch 0]]
  }
  return $order
}

proc nearest_order {flops} {
  if {![llength $flops]} { return {} }
  set entries [lmap flop $flops { concat $flop [centre $flop] }]
  set entries [lsort -integer -index 1 $entries]
  set entry [lindex $entries 0]
  set entries [lrange $entries 1 end]
  set order [list [lindex $entry 0]]
  while {[llength $entries]} {
    set best 0
    set best_distance ""
    set index 0
    foreach candidate $entries {
      set distance [expr {abs([lindex $candidate 1] - [lindex $entry 1]) + abs([lindex $candidate 2] - [lindex $entry 2])}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set entry [lindex $entries $best]
    set entries [lreplace $entries $best $best]
    lappend order [lindex $entry 0]
  }
  return $order
}

# Ends of the chains as placement left them: the net that feeds the first
# scan input, and the pin that leads to the scan output.
set chain 0
set heads {}
set tails {}
set freed {}
foreach {clock count} $scan_chains {
  for {set index 0} {$index < $count} {incr index} {
    set scan_in  [$block findBTerm "$scan_in_port\[$chain\]"]
    set scan_out [$block findBTerm "$scan_out_port\[$chain\]"]
    set first [scan_load [$scan_in getNet]]
    if {$first eq ""} { error "scan chain $chain: no flip-flop behind $scan_in_port\[$chain\]" }
    lappend heads [$first getNet]
    # The pin that moves is the input of the last cell on the way back that
    # serves the scan output alone, so that logic sharing the wire keeps it.
    # Repair can let the buffer at the port drive logic as well, and that
    # logic must keep its wire, so the port itself moves then.
    set tail ""
    set net [$scan_out getNet]
    set alone [expr {![llength [lmap iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { set iterm } else continue
    }]]}]
    while 1 {
      set driver [net_driver $net]
      if {$driver eq ""} { error "scan chain $chain: $scan_out_port\[$chain\] has no driver" }
      set inst [$driver getInst]
      if {[[$inst getMaster] isSequential]} break
      if {![chain_cell $inst]} { error "scan chain $chain: logic ahead of $scan_out_port\[$chain\]" }
      set input [$inst findITerm A]
      if {$alone} { set tail $input }
      set net [$input getNet]
      set sinks [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
      if {[llength $sinks] > 1 || [llength [$net getBTerms]]} { set alone 0 }
    }
    if {$tail eq ""} { set tail $scan_out }
    lappend tails $tail
    incr chain
  }
}

set chain 0
set restitched 0
foreach {clock count} $scan_chains {
  set root [[$block findBTerm $clock] getNet]
  set flops [tree_flops $root]
  set total [llength $flops]
  if {$total < $count} { error "scan: clock $clock has $total scan flip-flops for $count chains" }
  for {set index 0} {$index < $count} {incr index} {
    set order [lrange $flops [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]

    # No chain may end on a synchronizer's first stage.
    set end [expr {[llength $order] - 1}]
    while {$end >= 0 && [first_stage [lindex $order $end]]} { incr end -1 }
    if {$end < 0} { error "scan chain $chain holds only synchronizer stages" }
    set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]

    set net [lindex $heads $chain]
    foreach flop $order {
      set iterm [$flop findITerm $scan_in_pin]
      set old [$iterm getNet]
      if {$old ne "NULL" && $old ne $net} { lappend freed $old }
      $iterm disconnect
      $iterm connect $net
      set net [[$flop findITerm $scan_out_pin] getNet]
    }
    set tail [lindex $tails $chain]
    set old [$tail getNet]
    if {$old ne $net} {
      lappend freed $old
      $tail disconnect
      $tail connect $net
    }
    incr restitched [llength $order]
    puts "scan: chain $chain on $clock, [llength $order] flops along the tree"
    incr chain
  }
}
puts "scan: $restitched flops in $chain chains stitched along the clock trees,\
  [remove_dead_buffers $freed] scan buffers removed"
detailed_placement

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# Port delays are counted from the mean arrival at the registers, which the
# constraints read once the tree stands.
foreach sdc $sdc_files { read_sdc $sdc }
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_stage "clock tree before repair"

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------

# Case analysis holds scan_en, so repair would leave its tree alone, while
# sign-off limits its slew all the same. It is repaired with the case lifted.
unset_case_analysis [get_ports $scan_enable_port]
repair_design
foreach sdc $sdc_files { read_sdc $sdc }
set_propagated_clock [all_clocks]

repair_timing -setup {*}[setup_margin_option]

# Delay cells are barred in placement and setup repair and are allowed for
# hold alone. Each bank input needs about 20 ps at FF beyond its register,
# which one of them gives. The memory clock pins take a larger hold
# uncertainty during the repair, so that the bank inputs keep more in hand.
set memory_clock_pins [get_pins [lmap memory $memories {
  string cat [$memory getName] / $memory_clock_pin
}]]
set_clock_uncertainty -hold $memory_hold_uncertainty $memory_clock_pins
unset_dont_use $hold_cells
hold_memory_join_nets 1
repair_timing -hold -hold_margin $hold_margin
hold_memory_join_nets 0
set_dont_use $hold_cells
unset_clock_uncertainty -hold $memory_clock_pins

detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_cts -out_file $results_dir/4_cts_tree.rpt
report_clock_skew -scenes slow
report_clock_skew -scenes fast
report_clock_latency -scenes slow
report_clock_latency -scenes fast
report_design_area
report_stage "clock tree"

# Memory clock arrivals against the mean of the registers
foreach scene {slow fast} {
  set mean [mean_clock_arrival clk $scene]
  foreach memory $memories {
    set arrival [rise_arrival [$memory getName]/$memory_clock_pin $scene]
    puts [format "memory clock %-4s %-40s %6.1f ps, %+5.1f ps from the register mean" \
            $scene [$memory getName] $arrival [expr {$arrival - $mean}]]
  }
}

report_memory_hold "clock tree"

# Scan enable tree
# Placement repair buffers scan_en, so a net of the tree with far more loads
# than a repaired one means the tree is missing.
set nets [list [[$block findBTerm $scan_enable_port] getNet]]
set buffers 0
set widest 0
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set loads [lmap iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { set iterm } else continue
  }]
  set widest [expr {max($widest, [llength $loads])}]
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    incr buffers
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} { lappend nets [$output getNet] }
    }
  }
}
puts "scan enable: $buffers buffers, at most $widest loads on one net"
if {$widest > $scan_enable_fanout} {
  error "scan enable: a net of its tree drives $widest loads"
}

report_checks -path_delay max -group_path_count 10 -sort_by_slack \
  -fields {fanout capacitance} > $results_dir/4_cts_timing.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack \
  > $results_dir/4_cts_hold.rpt

write_db $results_dir/4_cts.odb
