# ============================================================================
# floorplan.tcl : die, macro rows, taps, pins and scan flops
# ============================================================================

source flow/settings.tcl

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_verilog $netlist
link_design $top_module
if {[info exists ::env(STAGE_HOOKS)]} { source $::env(STAGE_HOOKS) }

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Reset bypass
# ----------------------------------------------------------------------------

# Synthesis may build the scan bypass of the reset synchronizer, and copies
# of it, as gates of three pairs, one of them the redundant (consensus) pair
# of the other two: (t, a) (t', b) (a, b), with t' the inverse of t. rst_n
# passes such a gate through the redundant pair although case analysis holds
# test_mode. Where bypass_port names the port, every such gate with the port
# or its inverse in its redundant pair is replaced by the gate of the other
# two pairs, the same function.
proc inverse_of {net other} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^INV} [[$inst getMaster] getName]] && [[$inst findITerm A] getNet] eq $other} {
      return 1
    }
  }
  return 0
}

proc complementary {first second} {
  expr {[inverse_of $first $second] || [inverse_of $second $first]}
}

proc drop_consensus_pairs {block port} {
  set port_net [[$block findBTerm $port] getNet]
  set port_nets [list $port_net]
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^INV} [[$inst getMaster] getName]]} { lappend port_nets [[$inst findITerm Y] getNet] }
  }
  set db [ord::get_db]
  set count 0
  foreach gate [$block getInsts] {
    set master [[$gate getMaster] getName]
    if {![regexp {^(AO|OA|AOI|OAI)222(x[0-9p]+)_(ASAP7_75t_[A-Z]+)$} $master -> kind drive flavour]} continue
    set pairs [lmap pair {A B C} {
      list [[$gate findITerm ${pair}1] getNet] [[$gate findITerm ${pair}2] getNet]
    }]
    set redundant -1
    foreach index {0 1 2} {
      set pair [lindex $pairs $index]
      set others [lreplace $pairs $index $index]
      lassign $others first second
      if {[lsearch -exact $port_nets [lindex $pair 0]] < 0 && [lsearch -exact $port_nets [lindex $pair 1]] < 0} continue
      foreach {a b} [list [lindex $pair 0] [lindex $pair 1] [lindex $pair 1] [lindex $pair 0]] {
        set at_first [lsearch -exact $first $a]
        set at_second [lsearch -exact $second $b]
        if {$at_first < 0 || $at_second < 0} continue
        if {[complementary [lindex $first [expr {1 - $at_first}]] [lindex $second [expr {1 - $at_second}]]]} {
          set redundant $index
        }
      }
    }
    if {$redundant < 0} continue
    set new_master "NULL"
    foreach size [list $drive x1 x2 xp5 xp33] {
      set new_master [$db findMaster ${kind}22${size}_$flavour]
      if {$new_master ne "NULL"} break
    }
    if {$new_master eq "NULL"} { error "reset bypass: no ${kind}22 cell of $flavour" }
    set name   [$gate getName]
    set output [[$gate findITerm Y] getNet]
    set kept   [lreplace $pairs $redundant $redundant]
    odb::dbInst_destroy $gate
    set replacement [odb::dbInst_create $block $new_master ${name}_bypass]
    [$replacement findITerm Y] connect $output
    foreach pair $kept pins {{A1 A2} {B1 B2}} {
      [$replacement findITerm [lindex $pins 0]] connect [lindex $pair 0]
      [$replacement findITerm [lindex $pins 1]] connect [lindex $pair 1]
    }
    puts "reset bypass: $master $name became [$new_master getName] ${name}_bypass"
    incr count
  }
  puts "reset bypass: $count gates lost a redundant pair of $port"
}

if {$bypass_port ne ""} {
  drop_consensus_pairs $block $bypass_port
}

# ----------------------------------------------------------------------------
# Die size from the synthesized area
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_target [expr {($cell_area + $macro_area) / $target_utilization}]

# (aspect * H - 2m) (H - 2m) = core area, solved for the die height H
set a $die_aspect
set m $core_margin
set b [expr {-2.0 * $m * ($a + 1.0)}]
set c [expr {4.0 * $m * $m - $core_target}]
set die_height_min [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

# The margin is a whole number of rows, sites and M4 pitches, and the row
# count is rounded up to 4 modulo 8. Both bank rows then stand flush against
# the core edges with their pins on M4 tracks, and 1.5 times the die height
# stays on the manufacturing grid, so the ratio is exact.
set core_rows [expr {int(ceil(($die_height_min - 2.0 * $m) / $row_height))}]
while {$core_rows % 8 != 4} { incr core_rows }
if {$frozen_core_rows > 0} {
  set core_rows $frozen_core_rows
}
set die_height [expr {$core_rows * $row_height + 2.0 * $m}]
set die_width  [expr {$die_aspect * $die_height}]
set core_sites [expr {int(floor(($die_width - 2.0 * $m) / $site_width))}]
set core_x0    $m
set core_y0    $m
set core_x1    [expr {$core_x0 + $core_sites * $site_width}]
set core_y1    [expr {$core_y0 + $core_rows * $row_height}]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um" \
        $cell_area $macro_area $die_width $die_height \
        [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site      $site

source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Record banks
# ----------------------------------------------------------------------------

# Two rows of eight along the south and north core edges. Each pair faces
# across a pin channel, and the north row is flipped about x so that every
# bank's address pins, at the upper end of its pin edge, face the centre band.
set db [ord::get_db]
set bank_width       [expr {double([[$db findMaster $bank_master] getWidth]) / $dbu}]
set bank_height      [expr {double([[$db findMaster $bank_master] getHeight]) / $dbu}]
set directory_width  [expr {double([[$db findMaster $directory_master] getWidth]) / $dbu}]
set directory_height [expr {double([[$db findMaster $directory_master] getHeight]) / $dbu}]

set core_width [expr {$core_x1 - $core_x0}]
set channel [expr {($core_width - 2.0 * $edge_strip - $banks_per_row * $bank_width) \
                   / ($banks_per_row / 2)}]
if {$channel < $min_channel} {
  error "bank channel of [format %.2f $channel] um is under $min_channel um"
}

set banks [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} continue
  $inst getName
}]]
if {[llength $banks] != 2 * $banks_per_row} {
  error "found [llength $banks] instances of $bank_master"
}

set south_y  $core_y0
set north_y  [expr {$core_y1 - $bank_height}]
set index 0
foreach bank $banks {
  set row  [expr {$index / $banks_per_row}]
  set slot [expr {$index % $banks_per_row}]
  set x [expr {$core_x0 + $edge_strip + ($slot / 2) * (2 * $bank_width + $channel)}]
  if {$slot % 2} {
    set x [expr {$x + $bank_width + $channel}]
    set orient [expr {$row ? "MX" : "R0"}]
  } else {
    set orient [expr {$row ? "R180" : "MY"}]
  }
  set y [expr {$row ? $north_y : $south_y}]
  place_macro -macro_name $bank -location [list $x $y] -orientation $orient
  incr index
}

# ----------------------------------------------------------------------------
# Directories
# ----------------------------------------------------------------------------

# Both directories feed the walker, so they face each other across a gap at
# the middle of the centre band and the walker is placed between them.
set directories [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $directory_master} continue
  $inst getName
}]]
if {[llength $directories] != 2} {
  error "found [llength $directories] instances of $directory_master"
}

set middle_x [expr {($core_x0 + $core_x1) / 2.0}]
set middle_y [expr {($core_y0 + $core_y1) / 2.0 - $directory_height / 2.0}]
place_macro -macro_name [lindex $directories 0] -orientation MY \
  -location [list [expr {$middle_x - $directory_gap / 2.0 - $directory_width}] $middle_y]
place_macro -macro_name [lindex $directories 1] -orientation R0 \
  -location [list [expr {$middle_x + $directory_gap / 2.0}] $middle_y]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# ----------------------------------------------------------------------------
# Taps and rows
# ----------------------------------------------------------------------------

tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc copy_pins {block def_file} {
  set tech  [[ord::get_db] getTech]
  set input [open $def_file]
  set inside 0
  set entry ""
  set count 0
  while {[gets $input line] >= 0} {
    if {!$inside} {
      set inside [regexp {^PINS [0-9]+ ;} $line]
      continue
    }
    if {[string match "END PINS*" $line]} break
    append entry " " [string trim $line]
    if {[string index $entry end] ne ";"} continue
    if {![regexp {^ *- (\S+) \+ NET} $entry -> name]} {
      error "pins: unread entry in $def_file: $entry"
    }
    if {[string match "*+ SPECIAL*" $entry]} {
      set entry ""
      continue
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "pins: $name of $def_file is no port of the design" }
    if {![regexp {\+ PLACED \( (-?[0-9]+) (-?[0-9]+) \) N ;} $entry -> x y]} {
      error "pins: $name in $def_file is not placed with orientation N"
    }
    set shapes [regexp -all -inline {\+ LAYER (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)} $entry]
    if {![llength $shapes]} { error "pins: $name in $def_file has no shape" }
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    foreach {match layer x0 y0 x1 y1} $shapes {
      odb::dbBox_create $bpin [$tech findLayer $layer] \
        [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
    }
    $bpin setPlacementStatus PLACED
    incr count
    set entry ""
  }
  close $input
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} { error "pins: [$bterm getName] is not in $def_file" }
  }
  puts "pins: $count taken from $def_file"
}

if {$pin_source ne ""} {
  copy_pins $block $pin_source
} else {
  set_io_pin_constraint -pin_names [get_ports $west_ports] -region left:*
  set_io_pin_constraint -pin_names [get_ports $east_ports] -region right:*
  place_pins -hor_layers $pin_layers -ver_layers M5 -corner_avoidance $core_margin
}

# ----------------------------------------------------------------------------
# Scan flip-flops
# ----------------------------------------------------------------------------

source flow/scan_swap.tcl

write_db  $results_dir/1_floorplan.odb
write_def $results_dir/1_floorplan.def
