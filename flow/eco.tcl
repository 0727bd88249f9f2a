# ============================================================================
# eco.tcl : revision B on the frozen revision A database
# ============================================================================

source flow/settings.tcl
source eco/settings.tcl
set flow_stage eco

set base_dir   [setting_from_env ECO_BASE  build/pnr]
set cone_file  [setting_from_env ECO_CONES build/revb/eco_cones.tcl]

define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $base_dir/6_final.odb
set ::clock_tree_built 1
foreach sdc $sdc_files { read_sdc $sdc }
set_propagated_clock [all_clocks]
if {[info exists ::env(STAGE_HOOKS)]} { source $::env(STAGE_HOOKS) }

source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
source flow/stage_procs.tcl
source flow/netlist_procs.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} { error "eco: no cell $name" }
  return $found
}

# The database keeps the brackets of bus bits in names escaped.
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc instance {name} {
  set found [[ord::get_db_block] findInst [db_name $name]]
  if {$found eq "NULL"} { error "eco: no instance $name" }
  return $found
}

proc only_instance {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "eco: $pattern matches [llength $found] instances" }
  return [lindex $found 0]
}

# The single instance whose name is the prefix followed by a register
# suffix ($...) or nothing
proc prefixed_instance {prefix} {
  set found {}
  set length [string length $prefix]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string equal -length $length $prefix $name] &&
        ([string length $name] == $length || [string index $name $length] eq "\$")} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} { error "eco: $prefix names [llength $found] instances" }
  return [lindex $found 0]
}

proc chain_cell {inst} {
  regexp {^(BUF|INV|CKINV|CKBUF|HB)} [[$inst getMaster] getName]
}

# A port's buffer that the cone may step over: it must not invert, since
# repair can drive a port through an inverter from the complement.
proc port_buffer_cell {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] \
       [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ----------------------------------------------------------------------------
# Start of the round
# ----------------------------------------------------------------------------

# Every instance of the frozen database with its place, to count the moved
# ones at the end
set start {}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} continue
  dict set start [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

set added   {}
set touched [dict create]
set index   0

proc new_net {} {
  global block index
  incr index
  set net [odb::dbNet_create $block eco_net_$index]
  mark $net
  return $net
}

proc new_cell {master_name near} {
  global block index added
  incr index
  set inst [odb::dbInst_create $block [master $master_name] eco_cell_$index]
  $inst setLocation {*}[$near getLocation]
  $inst setPlacementStatus PLACED
  lappend added $inst
  return $inst
}

proc mark {net} {
  global touched
  if {$net ne "NULL"} { dict set touched [$net getName] $net }
}

proc move_pin {iterm net} {
  mark [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  mark $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net]
    $iterm connect $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# New and changed registers
# ----------------------------------------------------------------------------

# The cones come from the synthesized netlist of the patched RTL. Register
# and memory names match the frozen database, so a cone is joined to it at
# the register outputs that feed it. Gate and net names do not match, and
# every gate of a cone is new.
source $cone_file

# A new register takes its scan twin, the clock net and scan enable of its
# neighbour, and its place beside it.
set new_registers [dict create]
foreach register $cone_registers {
  if {![dict get $register new]} continue
  set name [dict get $register name]
  set neighbour ""
  foreach {pattern beside} $eco_neighbours {
    if {[string match $pattern $name]} { set neighbour [only_instance $beside] }
  }
  if {$neighbour eq ""} { error "eco: no neighbour set for $name" }
  set plain [dict get $register master]
  set twin ""
  foreach {from to} $scan_twins {
    if {[string match ${from}* $plain]} {
      set twin $to[string range $plain [string length $from] end]
    }
  }
  if {$twin eq ""} { error "eco: no scan twin for $plain" }
  set flop [odb::dbInst_create $block [master $twin] [db_name $name]]
  $flop setLocation {*}[$neighbour getLocation]
  $flop setPlacementStatus PLACED
  lappend added $flop
  foreach pin [list CLK SE] {
    set net [[$neighbour findITerm $pin] getNet]
    [$flop findITerm $pin] connect $net
    mark $net
  }
  dict set new_registers $name [list $flop $neighbour]
}

# Nets of the cones
set made_nets [dict create]
proc cone_net {name} {
  global cone_nets made_nets block
  if {[dict exists $made_nets $name]} { return [dict get $made_nets $name] }
  set edge [dict get $cone_nets $name]
  switch [dict get $edge kind] {
    internal {
      set net [new_net]
    }
    existing - new {
      set net [output_net [instance [dict get $edge inst]] [dict get $edge pin]]
    }
    port {
      # An input port is met by its port buffer alone, so the cone takes the
      # buffer's output.
      set net [[$block findBTerm [dict get $edge name]] getNet]
      set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
      if {[llength $loads] == 1 && [port_buffer_cell [[lindex $loads 0] getInst]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
    }
    named {
      set net [$block findNet [db_name [dict get $edge name]]]
      if {$net eq "NULL"} { error "eco: no net [dict get $edge name] in the database" }
      # An output port is driven by its port buffer alone, so the cone
      # takes the buffer's input.
      if {[llength [$net getBTerms]]} {
        set driver [net_driver $net]
        if {$driver ne "" && [port_buffer_cell [$driver getInst]]} {
          set net [[[$driver getInst] findITerm A] getNet]
        }
      }
    }
    default {
      error "eco: cone net $name is a [dict get $edge kind]"
    }
  }
  mark $net
  dict set made_nets $name $net
  return $net
}

# Gates of the cones, placed beside the register that they feed
set near_of [dict create]
foreach register $cone_registers {
  dict set near_of [dict get $register data] [instance [dict get $register name]]
}
foreach cell [lreverse $cone_cells] {
  set pins [dict get $cell pins]
  set near ""
  dict for {pin name} $pins {
    if {[dict exists $near_of $name]} { set near [dict get $near_of $name] }
  }
  if {$near eq ""} { error "eco: cone cell [dict get $cell name] feeds no register" }
  dict for {pin name} $pins { dict set near_of $name $near }
  set inst [new_cell [dict get $cell master] $near]
  dict for {pin name} $pins {
    [$inst findITerm $pin] connect [cone_net $name]
  }
}

# Data inputs. A changed register leaves its old cone, whose gates that now
# drive nothing are removed.
set removed 0
proc sweep {net} {
  global removed
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set driver [net_driver $net]
  if {$driver eq ""} return
  set inst [$driver getInst]
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} return
  set inputs [lmap iterm [signal_inputs $inst] { $iterm getNet }]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
  foreach input $inputs { mark $input; sweep $input }
}

foreach register $cone_registers {
  set flop [instance [dict get $register name]]
  set pin [$flop findITerm D]
  set old [$pin getNet]
  move_pin $pin [cone_net [dict get $register data]]
  if {![dict get $register new]} { sweep $old }
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# A new flip-flop goes into its neighbour's chain right behind it. Its scan
# input takes the neighbour's output, and the pin that led from there towards
# the old successor, with any delay cells behind it, moves to the new
# flip-flop's output. Both links then run within one clock leaf. Where the
# cells on the way to the successor also drive logic, the successor's scan
# input itself moves, and hold repair pads the new link if it needs to.
proc scan_input {net} {
  global scan_in_pin
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq $scan_in_pin && [[$inst getMaster] isSequential]} {
      return $iterm
    }
    if {[chain_cell $inst]} {
      set found [scan_input [[$inst findITerm Y] getNet]]
      if {$found ne ""} { return $found }
    }
  }
  return ""
}

# The pin on a net that leads to the chain successor and to nothing else
proc scan_branch {net} {
  global scan_in_pin
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq $scan_in_pin && [[$inst getMaster] isSequential]} {
      return $iterm
    }
    if {[chain_cell $inst]} {
      set below [[$inst findITerm Y] getNet]
      if {[scan_input $below] eq ""} continue
      if {[llength [$below getITerms]] == 2 && ![llength [$below getBTerms]] &&
          [scan_branch $below] ne ""} {
        return $iterm
      }
      return [scan_input $below]
    }
  }
  return ""
}

foreach {pattern beside} $eco_neighbours {
  set flop ""
  dict for {name entry} $new_registers {
    if {[string match $pattern $name]} { set flop [lindex $entry 0] }
  }
  if {$flop eq ""} continue
  set neighbour [only_instance $beside]
  set from [output_net $neighbour $scan_out_pin]
  set branch [scan_branch $from]
  if {$branch eq ""} {
    foreach bterm [$from getBTerms] { set branch $bterm }
  }
  if {$branch eq ""} { error "eco: no scan path behind [$neighbour getName]" }
  set out [output_net $flop $scan_out_pin]
  move_pin $branch $out
  [$flop findITerm $scan_in_pin] connect $from
  puts "eco: [$flop getName] in the scan chain behind [$neighbour getName]"
}

# ----------------------------------------------------------------------------
# Self-trade enable at the bank outputs
# ----------------------------------------------------------------------------

# The compare of each bank sees owner bit 0 through a multiplexer: the
# register's bit while the enable term is 1, and the complement of the
# record's owner bit 0 while it is 0, so that the compare fails. The register
# drives QN, so the multiplexer passes QN or the record's bit itself.
set rule_nets {}
foreach pattern $eco_rule_registers {
  set flop [only_instance $pattern]
  set inverter [new_cell $eco_inverter $flop]
  [$inverter findITerm A] connect [output_net $flop $scan_out_pin]
  set net [new_net]
  [$inverter findITerm Y] connect $net
  lappend rule_nets $net
}
lassign $rule_nets all_net optin_net

set banks 0
foreach memory [$block getInsts] {
  if {[[$memory getMaster] getName] ne $bank_master} continue
  regsub $eco_memory_suffix [$memory getName] {} port
  set owner [prefixed_instance "$port.[db_name $eco_owner_bit]"]
  set owner_net [output_net $owner $scan_out_pin]
  set spare_net [output_net $memory $eco_spare_pin]
  set record_net [output_net $memory $eco_owner_pin]

  set enable_low [new_cell $eco_enable_gate $owner]
  [$enable_low findITerm A1] connect $optin_net
  [$enable_low findITerm A2] connect $spare_net
  [$enable_low findITerm B] connect $all_net
  set low_net [new_net]
  [$enable_low findITerm Y] connect $low_net

  set enable [new_cell $eco_inverter $owner]
  [$enable findITerm A] connect $low_net
  set high_net [new_net]
  [$enable findITerm Y] connect $high_net

  set select [new_cell $eco_select_gate $owner]
  [$select findITerm A1] connect $high_net
  [$select findITerm A2] connect $owner_net
  [$select findITerm B1] connect $low_net
  [$select findITerm B2] connect $record_net
  set masked [new_net]
  [$select findITerm Y] connect $masked
  mark $spare_net
  mark $record_net

  # Every load of the owner bit but the scan input of its chain successor
  # moves behind the multiplexer. That scan input is taken straight from the
  # register.
  set scan [scan_input $owner_net]
  if {$scan eq ""} { error "eco: no scan path behind [$owner getName]" }
  if {[$scan getNet] ne $owner_net} { move_pin $scan $owner_net }
  set moved 0
  foreach iterm [$owner_net getITerms] {
    if {![$iterm isInputSignal] || $iterm eq $scan} continue
    if {[$iterm getInst] eq $select} continue
    move_pin $iterm $masked
    incr moved
  }
  if {!$moved} { error "eco: owner bit 0 of $port drives no logic" }
  incr banks
}
if {$banks != 16} { error "eco: $banks bank ports changed" }

# ----------------------------------------------------------------------------
# Taps on frozen nets
# ----------------------------------------------------------------------------

# A frozen net that reaches new cells far from its frozen driver would carry
# a long branch on the paths that it already had, whose edges would slow. The
# new loads get a buffer of their own beside the driver instead, which the
# repairs below must keep.
set taps {}
dict for {name net} $touched {
  if {[catch { $net getSigType } type] || $type ne "SIGNAL"} continue
  set driver [net_driver $net]
  if {$driver eq "" || ![dict exists $start [[$driver getInst] getName]]} continue
  lassign [centre [$driver getInst]] x y
  set far 0
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [dict exists $start [[$iterm getInst] getName]]} continue
    lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lassign [centre [$iterm getInst]] load_x load_y
    set far [expr {max($far, abs($load_x - $x) + abs($load_y - $y))}]
  }
  if {![llength $loads] || $far < $edge_tap_distance * $dbu} continue
  set buffer [insert_buffer -buffer_cell $edge_tap_buffer -load_pins [get_pins $loads] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name eco_tap]
  set buffer [$block findInst [get_full_name $buffer]]
  lappend added $buffer
  lappend taps [$buffer getName]
  foreach iterm [$buffer getITerms] { mark [$iterm getNet] }

  # A long tap gets a repeater halfway to its loads' centre, since its wire
  # alone took 0.35 ns of slew at SS over 146 um from a BUFx12f.
  if {$far < $eco_long_tap_distance * $dbu} continue
  set centre_x 0
  set centre_y 0
  foreach pin $loads {
    lassign [centre [$block findInst [lindex [split $pin /] 0]]] load_x load_y
    set centre_x [expr {$centre_x + $load_x}]
    set centre_y [expr {$centre_y + $load_y}]
  }
  set middle [list [expr {($x + $centre_x / [llength $loads]) / 2.0 / $dbu}] \
                   [expr {($y + $centre_y / [llength $loads]) / 2.0 / $dbu}]]
  set repeater [insert_buffer -buffer_cell $eco_long_tap_buffer -load_pins [get_pins $loads] \
    -location $middle -buffer_name eco_tap]
  set repeater [$block findInst [get_full_name $repeater]]
  lappend added $repeater
  lappend taps [$repeater getName]
  foreach iterm [$repeater getITerms] { mark [$iterm getNet] }
}
puts "eco: [llength $taps] frozen nets reach their new loads through a buffer beside the driver"

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

# Every frozen cell is locked, so the legalizer moves only new cells. Where
# that fails, the cells within the unlock distance of the new ones are freed
# for one more try, and every cell that moves is counted.
set statuses [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] >= 0} continue
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
if {[catch { detailed_placement } message]} {
  puts "eco: legalization with every cell locked failed ($message)"
  set reach [expr {round($eco_unlock_distance * $dbu)}]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "LOCKED"} continue
    lassign [$inst getLocation] x y
    foreach cell $added {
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
# Repair of the new nets
# ----------------------------------------------------------------------------

# The frozen cells and nets are kept as they are. Repairs buffer and size
# only what the ECO added: the rule nets that cross the centre band to all
# sixteen ports above all.
set added_names [dict create]
foreach inst $added { dict set added_names [$inst getName] 1 }
foreach name $taps { dict unset added_names $name }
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
  set name [[$driver getInst] getName]
  if {[dict exists $start $name] || $name in $taps} continue
  set net
}] $edge_slew_limit $edge_slack_limit $edge_input_guard
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use $hold_cells
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]

foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} continue
  if {[lsearch -exact $added $inst] < 0} { lappend added $inst }
  foreach iterm [$inst getITerms] { mark [$iterm getNet] }
}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] >= 0 || [$inst getPlacementStatus] ne "PLACED"} continue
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

# Moved and resized cells get their nets rerouted too.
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

puts [format "eco: %d cells added, %d removed, %d moved, %d resized, %d nets rerouted" \
        [llength $added] $removed $moved $resized $rerouted]

detailed_route \
  -output_drc $results_dir/5_route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer    [lindex [split $signal_layers -] 1] \
  -verbose 1
set violations [detailed_route_num_drvs]
puts "eco: detailed route leaves $violations violations"
if {$violations} { error "eco: $violations routing violations" }
check_antennas -report_file $results_dir/5_route_antenna.rpt

# ----------------------------------------------------------------------------
# Fill and final views
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement

write_db      $results_dir/6_final.odb
write_def     $results_dir/final.def
write_verilog $results_dir/final.v

exec klayout -zz -r flow/gds_merge.py \
  -rd design=$results_dir/final.def \
  -rd out=$results_dir/final.gds \
  -rd tech=$layout_tech \
  -rd lefs=[join [concat [list $tech_lef] $cell_lefs $macro_lefs]] \
  -rd layouts=[join $cell_gds] \
  -rd allow_empty=$gds_allow_empty >@ stdout 2>@ stderr

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $rcx_rules -for_timing
report_stage "eco"
report_memory_hold "eco"
report_design_area
report_checks -path_delay max -group_path_count 10 -sort_by_slack \
  -fields {fanout capacitance} > $results_dir/6_final_timing.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack \
  > $results_dir/6_final_hold.rpt
