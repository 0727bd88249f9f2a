# ============================================================================
# stage_procs.tcl : port buffers and reports of the later stages
# ============================================================================

# Every port must meet a buffer or an inverter alone, so that its timing
# does not follow the cells behind it. Placement repair leaves some ports on
# a gate or a register, and later repairs may rebuild the logic at a port.
# Clock ports are left to the tree.
proc buffer_bare_ports {buffer_cell} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set buffered 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$bterm getName] in $clock_ports} continue
    set bare 0
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
    }
    if {!$bare} continue
    set box [$bterm getBBox]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - $dbu) / double($dbu)}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - $dbu) / double($dbu)}]
    if {[$bterm getIoType] eq "INPUT"} {
      set target [list -net [$net getName]]
    } else {
      set target [list -load_pins [get_ports [$bterm getName]]]
    }
    insert_buffer {*}$target -buffer_cell $buffer_cell -location [list $x $y] \
      -buffer_name port_buffer
    incr buffered
  }
  puts "port buffers: $buffered ports"
}

# Returns the worst slacks as a dictionary of {setup|hold} {slow|fast}.
proc report_stage {stage} {
  set worst [dict create]
  foreach scene {slow fast} {
    foreach {kind path} {setup max hold min} {
      with_output_to_variable text {
        report_checks -path_delay $path -scenes $scene -group_path_count 1 -format end
      }
      set slacks [regexp -all -inline {\S+(?= \((?:MET|VIOLATED)\))} $text]
      if {![llength $slacks]} { error "$stage: no $kind path at $scene" }
      dict set worst $kind $scene [tcl::mathfunc::min {*}$slacks]
      puts [format "%s: %-5s %-4s worst slack %.1f ps" $stage $kind $scene \
              [dict get $worst $kind $scene]]
    }
  }
  report_tns -max -digits 1
  report_tns -min -digits 1
  return $worst
}

# Hold at the memory inputs at FF, and the buffers and delay cells that stand
# between each input and the logic that drives it
proc report_memory_hold {stage} {
  global memory_clock_pin
  set block [ord::get_db_block]
  set pins {}
  set chain_cells [dict create]
  foreach memory [$block getInsts] {
    if {![[$memory getMaster] isBlock]} continue
    foreach iterm [$memory getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getMTerm] getName] eq $memory_clock_pin} continue
      lappend pins "[$memory getName]/[[$iterm getMTerm] getName]"
      set net [$iterm getNet]
      while {1} {
        set driver ""
        foreach candidate [$net getITerms] {
          if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq "" || ![regexp {^(HB|BUF)} [[$driver getMaster] getName]]} break
        dict set chain_cells [$driver getName] 1
        set net [[$driver findITerm A] getNet]
      }
    }
  }
  with_output_to_variable text {
    report_checks -path_delay min -scenes fast -to [get_pins $pins] -group_path_count 1 -format end
  }
  set slacks [regexp -all -inline {\S+(?= \((?:MET|VIOLATED)\))} $text]
  if {![llength $slacks]} { error "$stage: no hold path to the memory inputs" }
  puts [format "%s: memory inputs %d, hold fast worst slack %.1f ps, %d buffers and delay cells" \
          $stage [llength $pins] [tcl::mathfunc::min {*}$slacks] [dict size $chain_cells]]
}

# Options of setup repair for the slack that it keeps in hand, none where
# repair_setup_margin is 0
proc setup_margin_option {} {
  global repair_setup_margin
  if {$repair_setup_margin == 0} { return {} }
  return [list -setup_margin $repair_setup_margin]
}

# Holds or frees, around hold repair where memory_hold_ahead asks for it,
# every net into a memory input that a logic gate of two or more inputs
# drives, so that the delay cells go on the inputs of that gate that need
# them, ahead of the point where the late paths join the short ones.
proc hold_memory_join_nets {held} {
  global memory_hold_ahead memory_clock_pin
  if {!$memory_hold_ahead} return
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq $memory_clock_pin} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set gate ""
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { set gate [$pin getInst] }
      }
      if {$gate eq "" || [[$gate getMaster] isSequential] || [[$gate getMaster] isBlock]} continue
      set inputs [llength [lmap pin [$gate getITerms] { if {[$pin isInputSignal]} { set pin } else continue }]]
      if {$inputs < 2} continue
      $net setDoNotTouch $held
      incr count
    }
  }
  puts "memory hold: $count nets into memory inputs behind a logic gate [expr {$held ? {held} : {freed}}]"
}

# The larger cells of a cell's kind and threshold voltage that repair may
# use, smallest first
proc stronger_cells {master} {
  if {![regexp {^([A-Za-z0-9]+?)(x[0-9p]+f?)(_ASAP7_75t_[A-Z]+)$} $master -> kind drive suffix]} {
    return {}
  }
  set area [get_property [lindex [get_lib_cells */$master] 0] area]
  set found [dict create]
  foreach cell [get_lib_cells */${kind}x*$suffix] {
    set name [get_name $cell]
    if {![regexp "^${kind}x\[0-9p\]+f?$suffix\$" $name] || [get_property $cell dont_use]} continue
    if {[get_property $cell area] > $area} { dict set found $name [get_property $cell area] }
  }
  lmap entry [lsort -real -index 1 [lmap {name size} $found { list $name $size }]] { lindex $entry 0 }
}

proc load_slew {pins} {
  tcl::mathfunc::max 0 {*}[lmap pin $pins { get_property $pin slew_max }]
}

# Resizes the driver of each signal net whose slowest load sees more than
# the slew limit on a path within the setup slack limit, to the smallest
# larger cell of its kind that meets the limit. A driver that no size brings
# under the limit keeps the largest one. With input_guard set, a size whose
# larger input load takes the slew at its own inputs over the limit, or over
# their slew before, is not taken. Returns the number of drivers that meet
# the limit and of nets left over it.
proc sharpen_edges {nets slew_limit slack_limit {input_guard 0}} {
  set resized 0
  set left    0
  foreach net $nets {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver ""
    set loads  {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]
      }
    }
    if {$driver eq "" || ![llength $loads]} continue
    set inst   [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set slack [get_property [get_pins "[$inst getName]/[[$driver getMTerm] getName]"] slack_max]
    if {$slack eq "" || $slack > $slack_limit} continue
    set pins [get_pins $loads]
    if {[load_slew $pins] <= $slew_limit} continue

    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [string cat [$inst getName] / [[$iterm getMTerm] getName]]
      }
    }
    set input_pins  [get_pins $inputs]
    set input_limit [expr {max($slew_limit, [load_slew $input_pins])}]
    set kept [$master getName]
    set sharp 0
    foreach candidate [stronger_cells [$master getName]] {
      if {[catch { replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$candidate] 0] }]} break
      if {$input_guard && [load_slew $input_pins] > $input_limit} {
        replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$kept] 0]
        break
      }
      set kept $candidate
      if {[load_slew $pins] <= $slew_limit} {
        set sharp 1
        break
      }
    }
    if {$sharp} { incr resized } else { incr left }
  }
  puts "slow edges: $resized drivers resized, $left nets left over $slew_limit ps"
  list $resized $left
}
