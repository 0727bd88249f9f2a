# ============================================================================
# eco_b1.tcl : revision B1 on revision B's routed database
# ============================================================================

source flow/settings.tcl
source eco/settings_b1.tcl
set flow_stage eco_b1

set base_dir  [setting_from_env ECO_BASE  build/eco]
set cone_file [setting_from_env ECO_CONES build/revb1/cones.tcl]

define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $base_dir/6_final.odb
set ::clock_tree_built 1
foreach sdc $sdc_files { read_sdc $sdc }
set_propagated_clock [all_clocks]
if {[info exists ::env(STAGE_HOOKS)]} { source $::env(STAGE_HOOKS) }

source $rc_script
source flow/stage_procs.tcl
source flow/netlist_procs.tcl
source $cone_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# With b1_method "cells" every gate of the change logic and the CTRL.HALT
# flip-flop are new cells at their places, legalized among locked base cells
# and routed by the router. With "spares" they take spare cells and only the
# changed nets are routed, in the rounds that eco.mk runs.
if {$b1_method ni {spares cells}} { error "eco b1: unknown method $b1_method" }
if {$b1_method eq "cells"} {
  set_routing_layers -signal $b1_cell_route_layers -clock $clock_layers
  set_dont_use $dont_use_cells
  remove_fillers
  global_route -start_incremental
}

# The database keeps the brackets of bus bits in names escaped.
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

# The register whose name is the given one followed by a register suffix
# ($...) or nothing
proc register {name} {
  set prefix [db_name $name]
  set length [string length $prefix]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set full [$inst getName]
    if {[string equal -length $length $prefix $full] &&
        ([string length $full] == $length || [string index $full $length] eq "\$")} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} { error "eco b1: $name names [llength $found] instances" }
  return [lindex $found 0]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1]) / $::dbu}
}

# ----------------------------------------------------------------------------
# Start of the round
# ----------------------------------------------------------------------------

# Every instance with its place and cell, fill included, to prove at the end
# that none was added, moved, resized or removed
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Each net that the fix touches keeps the pins that it had before the first
# edit, so that the stage can tell which pins a net gained and lost.
set touched [dict create]
set pins_before [dict create]
proc pin_name {iterm} {
  list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
}

proc mark {net} {
  global touched pins_before
  if {$net eq "NULL" || [dict exists $touched [$net getName]]} return
  dict set touched [$net getName] $net
  dict set pins_before [$net getName] [lmap iterm [$net getITerms] { pin_name $iterm }]
}

set net_count 0
set created [dict create]
proc new_net {} {
  global block net_count created
  incr net_count
  set net [odb::dbNet_create $block eco_b1_net_$net_count]
  dict set created [$net getName] 1
  mark $net
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco b1: [$inst getName] has no pin $pin" }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net]
    $iterm connect $net
  }
  return $net
}

proc move_pin {iterm net} {
  mark [$iterm getNet]
  mark $net
  $iterm disconnect
  $iterm connect $net
}

# ----------------------------------------------------------------------------
# Free spares
# ----------------------------------------------------------------------------

# A spare is free while every input is on a tie net of its island and no
# output has a load.
proc tie_net {net} {
  if {$net eq "NULL"} { return 0 }
  set driver [net_driver $net]
  expr {$driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]]}
}

proc free_spare {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT" && ![tie_net [$iterm getNet]]} { return 0 }
    if {[$mterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" &&
        [llength [[$iterm getNet] getITerms]] > 1} { return 0 }
  }
  return 1
}

# Only spares whose pins the router can reach past the held wiring count,
# since no wire of an unchanged net may move to make way.
set reachable [dict create]
if {$b1_method eq "spares"} {
  set channel [open [setting_from_env ECO_SPARE_ACCESS $results_dir/spare_access.txt]]
  foreach line [split [string trim [read $channel]] "\n"] {
    lassign [split $line "\t"] name access
    if {$access ni {own shared}} { error "eco b1: unparsed line of the spare access list: $line" }
    dict set reachable $name [expr {$access eq "shared" ? $b1_shared_track_penalty : 0.0}]
  }
  close $channel
}

set free [dict create]
if {$b1_method eq "cells"} { set reachable [dict create] }
set island_pattern [format {^%s_(%s)_[0-9]+$} $spare_prefix [join $b1_islands |]]
foreach inst [$block getInsts] {
  if {![regexp $island_pattern [$inst getName]]} continue
  if {![dict exists $reachable [$inst getName]]} continue
  if {[$inst getName] in $b1_spares_refused} continue
  if {![free_spare $inst]} continue
  dict lappend free [[$inst getMaster] getName] $inst
}
dict for {master list} $free {
  puts [format "eco b1: %3d free %s in %s" [llength $list] $master $b1_islands]
}

set used {}
set cell_count 0
proc take_spare {master point} {
  global free used b1_method
  if {$b1_method eq "cells"} { return [new_cell $master $point] }
  if {![dict exists $free $master] || ![llength [dict get $free $master]]} {
    error "eco b1: no free $master left in the islands"
  }
  set best ""
  set nearest 1e30
  global reachable
  foreach inst [dict get $free $master] {
    set far [expr {[distance [centre $inst] $point] + [dict get $reachable [$inst getName]]}]
    if {$far < $nearest} {
      set nearest $far
      set best $inst
    }
  }
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
  lappend used $best
  return $best
}

# A new cell stands with its centre on the point until legalization.
proc new_cell {master_name point} {
  global block used cell_count
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "eco b1: no cell $master_name" }
  incr cell_count
  set inst [odb::dbInst_create $block $master eco_b1_cell_$cell_count]
  lassign $point x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend used $inst
  return $inst
}

# A used spare leaves its tie net on the pins that the fix connects.
proc wire_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco b1: [$inst getName] has no pin $pin" }
  move_pin $iterm $net
}

# ----------------------------------------------------------------------------
# CTRL.HALT flip-flop
# ----------------------------------------------------------------------------

set near [register $b1_flop_near]
set halt_flop [take_spare $spare_flop$spare_flavour [centre $near]]
puts [format "eco b1: CTRL.HALT is %s, %.1f um from %s" [$halt_flop getName] \
        [distance [centre $halt_flop] [centre $near]] [$near getName]]

# The nearest leaf of the register tree, by the place of its buffer, and the
# nearest scan flip-flop on it
set leaf ""
set nearest 1e30
foreach net [$block getNets] {
  if {![string match $b1_clock_leaves [$net getName]]} continue
  set driver [net_driver $net]
  if {$driver eq ""} continue
  set far [distance [centre [$driver getInst]] [centre $halt_flop]]
  if {$far >= $nearest} continue
  # A leaf that clocks no scan flip-flop offers no chain to join.
  set scan 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] && [$inst findITerm $scan_in_pin] ne "NULL"} {
      set scan 1
      break
    }
  }
  if {!$scan} continue
  set nearest $far
  set leaf $net
}
if {$leaf eq ""} { error "eco b1: no clock leaf $b1_clock_leaves" }
set neighbour ""
set nearest 1e30
foreach iterm [$leaf getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isSequential] || [$inst findITerm $scan_in_pin] eq "NULL"} continue
  set far [distance [centre $inst] [centre $halt_flop]]
  if {$far < $nearest} {
    set nearest $far
    set neighbour $inst
  }
}
if {$neighbour eq ""} { error "eco b1: no scan flip-flop on [$leaf getName]" }
puts [format "eco b1: CTRL.HALT joins clock leaf %s and the chain behind %s, %.1f um away" \
        [$leaf getName] [$neighbour getName] $nearest]

# ----------------------------------------------------------------------------
# Port nets of the change logic
# ----------------------------------------------------------------------------

# Every input is bound before any pin moves, so that a data net is revision
# B's own and the change logic never reads a pin that it drives.
proc port_bits {entries} {
  set bits {}
  foreach {port name pin width} $entries {
    for {set bit 0} {$bit < $width} {incr bit} {
      set key [expr {$width > 1 ? "$port\[$bit\]" : $port}]
      lappend bits $key [format $name $bit] $pin
    }
  }
  return $bits
}

set port_net  [dict create]
set port_site [dict create]
# A net that buffers copy (the core reset, held AHB-Lite registers) is taken
# at the copy with a load nearest the register named for it, so that the fix
# does not stretch the root across the core.
proc nearest_copy {net point} {
  set best $net
  set nearest 1e30
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set far [distance [centre $inst] $point]
      if {$far < $nearest} {
        set nearest $far
        set best $current
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend pending $output }
      }
    }
  }
  return $best
}

proc near_copy {key net} {
  global b1_net_near
  foreach {pattern reference} $b1_net_near {
    if {![string match $pattern $key]} continue
    set copy [nearest_copy $net [centre [register $reference]]]
    if {$copy ne $net} { puts "eco b1: $key taken from [$copy getName]" }
    return $copy
  }
  return $net
}

foreach {key name pin} [port_bits $b1_inputs] {
  if {$pin eq "NET"} {
    set net [$block findNet [db_name $name]]
    if {$net eq "NULL"} { error "eco b1: no net $name" }
    set net [near_copy $key $net]
    set driver [net_driver $net]
    set site [centre [$driver getInst]]
  } else {
    set inst [expr {$name eq "HALT" ? $halt_flop : [register $name]}]
    set iterm [$inst findITerm $pin]
    if {$pin eq "D"} {
      set net [$iterm getNet]
      if {$net eq "NULL"} { error "eco b1: [$inst getName]/D has no net" }
    } else {
      set net [near_copy $key [output_net $inst $pin]]
    }
    set site [centre $inst]
  }
  dict set port_net $key $net
  dict set port_site $key $site
}

set data_pins {}
set output_ports [dict create]
foreach {key name pin} [port_bits $b1_outputs] {
  dict set output_ports $key 1
  set inst [expr {$name eq "HALT" ? $halt_flop : [register $name]}]
  dict set port_net $key [new_net]
  dict set port_site $key [centre $inst]
  lappend data_pins [$inst findITerm $pin] $key
}

# Every port of the change logic must be bound.
foreach {port kind} $cone_ports {
  if {![dict exists $port_net $port]} { error "eco b1: port $port of the change logic is not bound" }
}

# ----------------------------------------------------------------------------
# Gates on spares
# ----------------------------------------------------------------------------

# A gate is placed at the mean of what its pins connect to: the register
# whose data input it drives, which counts eight times so that the gate
# stands by it, a register that it reads, twice, or the mean of the other
# gates on an internal net. Gates that meet only other gates take their
# place from those, so a few passes settle every gate. A gate of
# b1_gate_sites stands by the register given there.
set cone_net [dict create]
foreach cell $cone_cells {
  lassign $cell name master pins
  dict for {pin net} $pins { dict lappend cone_net $net $name }
}
set site [dict create]
set fixed_site [dict create]
foreach {name reference} $b1_gate_sites {
  dict set fixed_site $name [centre [register $reference]]
}
for {set pass 0} {$pass < 8} {incr pass} {
  foreach cell $cone_cells {
    lassign $cell name master pins
    if {[dict exists $fixed_site $name]} {
      dict set site $name [dict get $fixed_site $name]
      continue
    }
    set points {}
    dict for {pin net} $pins {
      if {[dict exists $port_site $net]} {
        set weight [expr {[dict exists $output_ports $net] ? 8 : 2}]
        lappend points {*}[lrepeat $weight [dict get $port_site $net]]
      } else {
        set others {}
        foreach other [dict get $cone_net $net] {
          if {$other ne $name && [dict exists $site $other]} { lappend others [dict get $site $other] }
        }
        if {[llength $others]} {
          set x 0
          set y 0
          foreach point $others {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
          }
          lappend points [list [expr {$x / [llength $others]}] [expr {$y / [llength $others]}]]
        }
      }
    }
    if {![llength $points]} continue
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set site $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}

set internal [dict create]
proc cone_db_net {net} {
  global port_net internal
  if {[dict exists $port_net $net]} { return [dict get $port_net $net] }
  if {![dict exists $internal $net]} { dict set internal $net [new_net] }
  return [dict get $internal $net]
}

# Gates take spares in the order of their regret: the gate that would lose
# most by going to its second-best island goes first.
proc island_of {inst} {
  regsub {_[0-9]+$} [$inst getName] {} island
  return $island
}

# The cell types that can stand for a gate: its own, and the substitutes of
# the settings, whose pins take the gate's pins as the map gives.
proc stand_ins {master} {
  global b1_substitutes
  set types [list $master]
  if {[dict exists $b1_substitutes $master]} {
    lappend types {*}[dict keys [dict get $b1_substitutes $master]]
  }
  return $types
}

proc nearest_two {master point} {
  global free reachable
  set best ""
  set first 1e30
  set second 1e30
  set island ""
  set candidates {}
  foreach type [stand_ins $master] {
    if {[dict exists $free $type]} { lappend candidates {*}[dict get $free $type] }
  }
  foreach inst $candidates {
    set far [distance [centre $inst] $point]
    if {[[$inst getMaster] getName] eq $master} {
      set far [expr {$far + [dict get $reachable [$inst getName]]}]
    }
    if {$far < $first} {
      if {[island_of $inst] ne $island} { set second $first }
      set first $far
      set best $inst
      set island [island_of $inst]
    } elseif {$far < $second && [island_of $inst] ne $island} {
      set second $far
    }
  }
  list $best $first $second
}

set report {}
set pending $cone_cells
if {$b1_method eq "cells"} {
  foreach cell $cone_cells {
    lassign $cell name master pins
    if {![dict exists $site $name]} { error "eco b1: gate $name meets no register" }
    set inst [new_cell $master [dict get $site $name]]
    dict for {pin net} $pins { wire_pin $inst $pin [cone_db_net $net] }
    lappend report [list [$inst getName] $master 0.0 $name]
  }
  set pending {}
}
while {[llength $pending]} {
  set chosen -1
  set regret -1
  set position 0
  foreach cell $pending {
    lassign $cell name master pins
    if {![dict exists $site $name]} { error "eco b1: gate $name meets no register" }
    lassign [nearest_two $master [dict get $site $name]] spare first second
    if {$spare eq ""} { error "eco b1: no free $master left in the islands" }
    if {$second - $first > $regret} {
      set regret [expr {$second - $first}]
      set chosen $position
    }
    incr position
  }
  lassign [lindex $pending $chosen] name master pins
  set pending [lreplace $pending $chosen $chosen]
  lassign [nearest_two $master [dict get $site $name]] spare
  set type [[$spare getMaster] getName]
  dict set free $type [lsearch -all -inline -not -exact [dict get $free $type] $spare]
  lappend used $spare
  dict for {pin net} $pins {
    set targets [list $pin]
    if {$type ne $master} { set targets [dict get $b1_substitutes $master $type $pin] }
    foreach target $targets { wire_pin $spare $target [cone_db_net $net] }
  }
  # A substitute's inputs that the gate leaves free stay on their tie, which
  # must then hold them low.
  if {$type ne $master} {
    set wired [concat {*}[dict values [dict get $b1_substitutes $master $type]]]
    foreach iterm [$spare getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
      if {[$mterm getName] in $wired} continue
      set driver [net_driver [$iterm getNet]]
      if {$driver eq "" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
        error "eco b1: [$spare getName]/[$mterm getName] stands for $master only when held low"
      }
    }
  }
  lappend report [list [$spare getName] $type [distance [centre $spare] [dict get $site $name]] $name]
}

foreach {iterm key} $data_pins {
  move_pin $iterm [dict get $port_net $key]
}

# ----------------------------------------------------------------------------
# Clock, scan enable and scan chain of CTRL.HALT
# ----------------------------------------------------------------------------

wire_pin $halt_flop CLK $leaf
wire_pin $halt_flop SE [[$neighbour findITerm SE] getNet]

# The flip-flop goes into the neighbour's chain right behind it: its scan
# input takes the neighbour's output, and the pin that led from there to the
# old successor moves to the new flip-flop's output.
proc chain_cell {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc scan_branch {net} {
  global scan_in_pin
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq $scan_in_pin && [[$inst getMaster] isSequential]} {
      return $iterm
    }
    if {[chain_cell $inst] && [scan_branch [[$inst findITerm Y] getNet]] ne ""} {
      return $iterm
    }
  }
  return ""
}

set from [output_net $neighbour $scan_out_pin]
set branch [scan_branch $from]
if {$branch eq ""} { error "eco b1: no scan path behind [$neighbour getName]" }
move_pin $branch [output_net $halt_flop $scan_out_pin]
wire_pin $halt_flop $scan_in_pin $from
puts "eco b1: [$halt_flop getName] in the scan chain behind [$neighbour getName]"

# ----------------------------------------------------------------------------
# Far loads of late nets
# ----------------------------------------------------------------------------

# The data nets of revision B are driven by small gates at the end of long
# paths, and the gates of the change logic are x1. Where such a net has
# several new loads, some far from its driver, a spare buffer by the driver
# takes the far loads, so that the driver sees one short wire more. A data
# net of revision B with more than two new loads hands all of them to the
# buffer. A net with a single new load keeps it, because its gate already
# stands by the register, and a net without a free buffer near its driver
# keeps its loads.
# New cells leave buffering to the repairs that follow.
set buffer_master $spare_buffer$spare_flavour
set late_nets [dict create]
set register_outputs [dict create]
foreach {key name pin} [port_bits $b1_inputs] {
  if {$pin eq "D"} { dict set late_nets [[dict get $port_net $key] getName] [dict get $port_net $key] }
  if {$pin eq "QN"} { dict set register_outputs [[dict get $port_net $key] getName] [dict get $port_net $key] }
}
set late_data $late_nets
dict for {name net} [dict merge $internal $register_outputs] {
  dict set late_nets [$net getName] $net
}
dict for {name net} [expr {$b1_method eq "cells" ? {} : $late_nets}] {
  set driver [net_driver $net]
  if {$driver eq ""} continue
  set origin [centre [$driver getInst]]
  set far {}
  set new_loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [lsearch -exact $used [$iterm getInst]] < 0} continue
    lappend new_loads $iterm
    if {[distance [centre [$iterm getInst]] $origin] > $b1_far_load} { lappend far $iterm }
  }
  if {[llength $new_loads] < 2} continue
  if {[dict exists $late_data $name] && [llength $new_loads] > 2} { set far $new_loads }
  if {![llength $far]} continue
  lassign [nearest_two $buffer_master $origin] buffer nearest
  if {$buffer eq "" || $nearest > $b1_far_load / 2.0} continue
  set buffer [take_spare $buffer_master $origin]
  set below [new_net]
  wire_pin $buffer A $net
  wire_pin $buffer Y $below
  foreach iterm $far { move_pin $iterm $below }
  lappend report [list [$buffer getName] $buffer_master [distance [centre $buffer] $origin] "buffer of $name"]
  puts "eco b1: [llength $far] far loads of $name behind [$buffer getName]"
}

# ----------------------------------------------------------------------------
# Fanout
# ----------------------------------------------------------------------------

# A gate of the change logic drives at most the fanout limit. Each load of a
# larger net goes to the island nearest to it that still holds a free
# buffer, and the loads of one island, in groups up to the limit, take a
# buffer of that island. The gate then drives the buffers alone.
set buffer_master $spare_buffer$spare_flavour
proc island_centre {island} {
  global free buffer_master
  set x 0
  set y 0
  set count 0
  foreach inst [dict get $free $buffer_master] {
    if {[island_of $inst] ne $island} continue
    lassign [centre $inst] px py
    incr x $px
    incr y $py
    incr count
  }
  if {!$count} { return "" }
  list [expr {$x / $count}] [expr {$y / $count}]
}

foreach net [expr {$b1_method eq "cells" ? {} : [dict values $internal]}] {
  set loads [lmap iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { set iterm } else continue
  }]
  if {[llength $loads] <= $b1_max_fanout} continue
  set groups [dict create]
  foreach iterm $loads {
    set point [centre [$iterm getInst]]
    set best ""
    set nearest 1e30
    foreach island [lsort -unique [lmap inst [dict get $free $buffer_master] { island_of $inst }]] {
      set far [distance [island_centre $island] $point]
      if {$far < $nearest} {
        set nearest $far
        set best $island
      }
    }
    if {$best eq ""} { error "eco b1: no free $buffer_master left for [$net getName]" }
    dict lappend groups $best $iterm
  }
  dict for {island members} $groups {
    # The island's centre by its free buffers before any is taken, so that
    # the last buffer of an island still has a point to be near
    set point [island_centre $island]
    for {set first 0} {$first < [llength $members]} {incr first $b1_max_fanout} {
      set group [lrange $members $first [expr {$first + $b1_max_fanout - 1}]]
      set buffer [take_spare $buffer_master $point]
      set below [new_net]
      wire_pin $buffer A $net
      wire_pin $buffer Y $below
      foreach iterm $group { move_pin $iterm $below }
      lappend report [list [$buffer getName] $buffer_master 0.0 "buffer of [$net getName]"]
    }
  }
}

# ----------------------------------------------------------------------------
# Check of the change
# ----------------------------------------------------------------------------

set faults {}
dict for {name entry} $start {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend faults "$name removed"
    continue
  }
  lassign $entry x y orient master
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} { lappend faults "$name moved" }
  if {[[$inst getMaster] getName] ne $master} { lappend faults "$name resized" }
}
if {[llength [$block getInsts]] != [dict size $start] + ($b1_method eq "cells" ? [llength $used] : 0)} {
  lappend faults "[expr {[llength [$block getInsts]] - [dict size $start]}] cells added"
}
if {[llength $faults]} { error "eco b1: not a change of the planned kind:\n  [join [lrange $faults 0 19] "\n  "]" }

puts [format "eco b1: %d %s used (%d gates and buffers, 1 flip-flop), %d data inputs moved" \
        [llength $used] [expr {$b1_method eq "cells" ? "new cells" : "spares"}] [llength $report] \
        [expr {[llength $data_pins] / 2}]]
foreach entry [lsort -index 0 $report] {
  lassign $entry name master far gate
  puts [format "eco b1: spare %-20s %-22s %5.1f um from its place  %s" $name $master $far $gate]
}

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------

# A new net is routed whole. A net of revision B that gains or loses pins
# keeps its wires: a pin that leaves it takes its own stub along, and a pin
# that joins it gets a branch from the nearest pin of the net. Both are done
# on the layout file, in which every other net is held as it is.
set rerouted {}
set joined {}
dict for {name net} $touched {
  if {[catch { $net getName }]} continue
  if {[$net getSigType] in {POWER GROUND}} continue
  set before [dict get $pins_before $name]
  set after  [lmap iterm [$net getITerms] { pin_name $iterm }]
  set added   [lmap pin $after  { if {$pin in $before} continue; set pin }]
  set removed [lmap pin $before { if {$pin in $after} continue; set pin }]
  if {![llength $added] && ![llength $removed]} continue
  lappend rerouted $name
  if {[dict exists $created $name] || [$net getWire] eq "NULL"} continue
  foreach pin $added   { lappend joined [list $name added {*}$pin] }
  foreach pin $removed { lappend joined [list $name removed {*}$pin] }
}
puts "eco b1: [llength $rerouted] nets changed, [llength [lsort -unique [lmap entry $joined { lindex $entry 0 }]]] of them nets of revision B that keep their wires"

set channel [open $results_dir/nets_joined.txt w]
foreach entry [lsort $joined] { puts $channel [join $entry "\t"] }
close $channel

set channel [open $results_dir/nets_rerouted.txt w]
puts $channel [join [lsort $rerouted] "\n"]
close $channel

# The spare flip-flop keeps its spare name in the layout, which the frozen
# check needs. Equivalence compares a copy in which it takes the RTL's name.
set channel [open $results_dir/spare_registers.txt w]
puts $channel "[$halt_flop getName] $b1_flop_register"
close $channel

set channel [open $results_dir/spares_used.txt w]
foreach entry [lsort -index 0 $report] {
  puts $channel [join $entry "\t"]
}
close $channel

if {$b1_method eq "cells"} {
  source flow/eco_b1_cells.tcl
} else {
  write_def $results_dir/1_patched.def
}
