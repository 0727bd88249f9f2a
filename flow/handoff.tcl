# ============================================================================
# handoff.tcl : integration views of the routed block, one corner
# ============================================================================

source flow/settings.tcl
set flow_stage handoff

set corner      [setting_from_env HANDOFF_CORNER TT]
set handoff_dir [setting_from_env HANDOFF_DIR build/handoff/revA]
set handoff_sdc [setting_from_env HANDOFF_SDC $handoff_dir/${top_module}_func.sdc]

if {$corner ni {SS TT FF}} {
  error "handoff: unknown corner $corner"
}

# ----------------------------------------------------------------------------
# Libraries and database
# ----------------------------------------------------------------------------

# One corner a session. With several corners loaded, every model takes the
# clock-to-output of the slow one. The memories have one typical view, which
# serves every corner.
set corner_libs [string map [list _SS_ _${corner}_] $slow_libs]
foreach lib $corner_libs { read_liberty $lib }
read_db $results_dir/6_final.odb

# Constant outputs
# Found before the constraints, whose case analysis would hold more ports.
set constant_outputs [dict create]
foreach port [all_outputs] {
  with_output_to_variable value [list report_constant $port]
  if {[regexp {^\S+\s+([01])\s*$} $value -> level]} {
    dict set constant_outputs [get_property $port name] $level
  }
}

# The hand-off SDC and SPEF of this revision. The SDC has no
# set_driving_cell, which on the clock port would be counted into every arc
# of the model.
read_sdc $handoff_sdc
read_spef $handoff_dir/${top_module}_$corner.spef

# Edge cuts at input ports
# The model writer drops every arc of a port that has a cut on one edge
# alone, so the release of hresetn would go untimed in the chip. The model
# is written with both edges, and the chip cuts the assertion in its own
# constraints (Sweep engine integration notes, section 10.2).
set channel [open $handoff_sdc]
set sdc_text [string map [list "\\\n" " "] [read $channel]]
close $channel
set edge_cuts {}
foreach {match edge port} [regexp -all -inline -line \
    {^set_false_path\s+-(rise|fall)_from\s+\[get_ports\s+\{?([^\s\}\]]+)\}?\]\s*$} $sdc_text] {
  unset_path_exceptions -${edge}_from [get_ports $port]
  lappend edge_cuts $port
}
puts "handoff: edge cuts written as timed arcs: [llength $edge_cuts] ([join $edge_cuts {, }])"

# The routed database carries the router's timing aim, which takes late data
# off the tables. The hooks time the hand-off by the tables alone, as chip
# timing reads the model, so a model is not written without them.
if {![info exists ::env(STAGE_HOOKS)]} { error "handoff: no STAGE_HOOKS for the timing model" }
source $::env(STAGE_HOOKS)

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# The model goes to written/ and is completed from flat timing in the
# hand-off rules (Sweep engine integration notes, section 10.2).
file mkdir $handoff_dir/written
set lib_file $handoff_dir/written/${top_module}_$corner.lib
write_timing_model -library_name ${top_module}_$corner -cell_name $top_module $lib_file

# A constant output has no arc, and chip timing would see an unconstrained
# pin. Each gets the function of a tie cell, so that the value propagates.
set channel [open $lib_file]
set text [read $channel]
close $channel

dict for {name level} $constant_outputs {
  set start [string first "pin(\"$name\")" $text]
  if {$start < 0} { error "handoff: no pin $name in $lib_file" }
  set direction [string first "direction" $text $start]
  set line_end  [string first "\n" $text $direction]
  set indent    [string range $text [string last "\n" $text $direction]+1 $direction-1]
  set text [string replace $text $line_end $line_end "\n${indent}function : \"$level\";\n"]
}

set channel [open $lib_file w]
puts -nonewline $channel $text
close $channel
puts "handoff: [dict size $constant_outputs] constant outputs described as ties"

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# The netlist and the abstract do not depend on the corner and are written by
# the TT session.
if {$corner ne "TT"} { exit }

write_verilog $handoff_dir/${top_module}.v

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The abstract merges the M7 wires into one obstruction over the die, which
# would close the reserved spine tracks to the chip router. Its M7 obstruction
# is replaced by strips between the reserved tracks.
set lef_file $handoff_dir/${top_module}.lef
write_abstract_lef $lef_file

set block       [ord::get_db_block]
set die_width   [expr {round([[$block getDieArea] xMax] * 1000.0 / [$block getDbUnitsPerMicron])}]
set die_height  [expr {round([[$block getDieArea] yMax] * 1000.0 / [$block getDbUnitsPerMicron])}]
set track_pitch [expr {round($spine_pitch * 1000)}]
set half_width  [expr {round($spine_width * 1000) / 2}]

set strips {}
set left 0
for {set x [expr {round($spine_offset * 1000)}]} {$x < $die_width} {incr x $track_pitch} {
  if {$x - $half_width > $left} { lappend strips $left [expr {$x - $half_width}] }
  set left [expr {$x + $half_width}]
}
if {$left < $die_width} { lappend strips $left $die_width }

set channel [open $lef_file]
set lines [split [read $channel] "\n"]
close $channel

set output {}
set in_obs 0
set skip 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
  if {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set skip [expr {$layer eq $spine_layer}]
    if {$skip} {
      lappend output "    LAYER $spine_layer ;"
      foreach {x0 x1} $strips {
        lappend output [format "     RECT  %.3f 0 %.3f %.3f ;" \
                          [expr {$x0 / 1000.0}] [expr {$x1 / 1000.0}] [expr {$die_height / 1000.0}]]
      }
      continue
    }
  }
  if {$in_obs && [regexp {^\s*END\s*$} $line]} { set in_obs 0; set skip 0 }
  if {$skip} continue
  lappend output $line
}

set channel [open $lef_file w]
puts -nonewline $channel [join $output "\n"]
close $channel
puts "handoff: $spine_layer obstruction in [expr {[llength $strips] / 2}] strips"
