# ============================================================================
# handoff_check.tcl : read-back check of one revision's integration views
# ============================================================================

source flow/settings.tcl

set handoff_dir [setting_from_env HANDOFF_DIR build/handoff/revA]
set reference   [setting_from_env HANDOFF_REFERENCE ""]
set check_dir   $handoff_dir/check
set corners     {SS TT FF}
set modes       {func shift}
set failures    0

proc fail {message} {
  global failures
  puts "handoff check: FAIL $message"
  incr failures
}

file mkdir $check_dir

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

set view_files [list \
  $handoff_dir/$top_module.gds \
  $handoff_dir/$top_module.lef \
  $handoff_dir/$top_module.v]
foreach corner $corners {
  lappend view_files $handoff_dir/${top_module}_$corner.lib $handoff_dir/${top_module}_$corner.spef
}
foreach mode $modes { lappend view_files $handoff_dir/${top_module}_$mode.sdc }

foreach view $view_files {
  if {![file exists $view] || [file size $view] == 0} {
    error "handoff check: $view is missing or empty"
  }
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef $cell_lefs  { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
read_lef $handoff_dir/$top_module.lef

set master [[ord::get_db] findMaster $top_module]
if {$master eq "NULL"} { error "handoff check: no macro $top_module in the abstract" }

# Outline and pin shapes, which revision B must keep from revision A
set lef_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set abstract [list [format "SIZE %.3f %.3f" \
                      [expr {[$master getWidth] / double($lef_dbu)}] \
                      [expr {[$master getHeight] / double($lef_dbu)}]]]
set abstract_pins 0
foreach mterm [$master getMTerms] {
  set kind PIN
  if {[$mterm getSigType] in {POWER GROUND}} {
    set kind SUPPLY
  } else {
    incr abstract_pins
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend abstract [format "%s %s %s %s %d %d %d %d" $kind [$mterm getName] [$mterm getIoType] \
                          [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set channel [open $check_dir/abstract.txt w]
puts $channel [join [lsort $abstract] "\n"]
close $channel

if {$reference ne ""} {
  set channel [open $reference/check/abstract.txt]
  set kept [read $channel]
  close $channel
  if {[string trim $kept] ne [join [lsort $abstract] "\n"]} {
    fail "outline or pins differ from those of $reference"
  } else {
    puts "handoff check: outline and pins equal to those of $reference"
  }
}

# Reserved spine tracks must stay free of every M7 obstruction
set before $failures
set spine_boxes 0
set blocked_tracks 0
set half_width [expr {$spine_width / 2.0}]
foreach box [$master getObstructions] {
  if {[[$box getTechLayer] getName] ne $spine_layer} continue
  incr spine_boxes
  set x0 [expr {[$box xMin] / double($lef_dbu)}]
  set x1 [expr {[$box xMax] / double($lef_dbu)}]
  set first [expr {int(ceil(($x0 - $spine_offset - $half_width) / $spine_pitch - 1e-6))}]
  for {set k [expr {max($first, 0)}]} {1} {incr k} {
    set track [expr {$spine_offset + $k * $spine_pitch}]
    if {$track - $half_width >= $x1 - 1e-6} break
    if {$track + $half_width > $x0 + 1e-6} { incr blocked_tracks }
  }
}
if {$spine_boxes == 0} { fail "abstract has no $spine_layer obstruction" }
if {$blocked_tracks} { fail "abstract obstructs $blocked_tracks reserved $spine_layer tracks" }
if {$failures == $before} {
  puts "handoff check: abstract has $abstract_pins signal pins, $spine_boxes $spine_layer obstructions"
}

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------

# Each model comes from a session with its corner alone, so its mean
# clock-to-output must fall from SS to FF. A model written with several
# corners loaded takes the slow corner's at every corner.
set clock_to_output [dict create]
foreach corner $corners {
  set lib_file $handoff_dir/${top_module}_$corner.lib

  # Sign-off reads a model's Liberty in Yosys too
  if {[catch {exec yosys -q -p "read_liberty -lib $lib_file" 2>@1} message]} {
    fail "Yosys can't read ${top_module}_$corner.lib: $message"
  }

  if {[catch {read_liberty $lib_file} message]} {
    fail "can't read ${top_module}_$corner.lib: $message"
    continue
  }
  set model [get_lib_cells -quiet ${top_module}_$corner/$top_module]
  if {$model eq ""} { fail "${top_module}_$corner.lib has no cell $top_module"; continue }
  set model_pins [llength [get_lib_pins -quiet ${top_module}_$corner/$top_module/*]]
  if {$model_pins != $abstract_pins} {
    fail "${top_module}_$corner.lib has $model_pins pins, the abstract $abstract_pins"
  }

  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set first_points [regexp -all -inline \
    {timing_type : rising_edge;[^\}]*cell_rise\([^)]*\)\s*\{\s*values\("\s*([-0-9.e]+)} $text]
  set delays [lmap {match delay} $first_points { set delay }]
  if {![llength $delays]} { fail "${top_module}_$corner.lib has no clock-to-output arc"; continue }
  dict set clock_to_output $corner [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
}

if {[dict size $clock_to_output] == 3} {
  lassign [dict values $clock_to_output] slow typical fast
  if {!($slow > $typical && $typical > $fast)} {
    fail [format "mean clock-to-output %.1f, %.1f, %.1f ps at SS, TT, FF does not fall" $slow $typical $fast]
  } else {
    puts [format "handoff check: mean clock-to-output %.1f, %.1f, %.1f ps at SS, TT, FF" $slow $typical $fast]
  }
}

# ----------------------------------------------------------------------------
# Netlist, parasitics, constraints and models in OpenSTA
# ----------------------------------------------------------------------------

# Integration reads the views in plain OpenSTA, so they are read here
# without the router's commands too. The functional session goes first. It
# lists the netlist's constant outputs, which the model sessions compare with
# their ties.
set sessions {}
foreach mode $modes     { lappend sessions [list HANDOFF_MODE $mode] }
foreach corner $corners { lappend sessions [list HANDOFF_CORNER $corner] }

foreach session $sessions {
  lassign $session variable value
  set log $check_dir/sta_$value.log
  set ::env(HANDOFF_DIR) $handoff_dir
  array unset ::env HANDOFF_MODE
  array unset ::env HANDOFF_CORNER
  set ::env($variable) $value
  set status [catch {exec sta -no_splash -threads 4 -exit flow/handoff_sta_check.tcl > $log 2>@1}]
  set channel [open $log]
  foreach line [split [read $channel] "\n"] {
    if {[string match "handoff check:*" $line]} { puts $line }
  }
  close $channel
  if {$status} { fail "OpenSTA session $value, see $log" }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} { error "handoff check: $failures failures" }
puts "handoff check: PASS"
