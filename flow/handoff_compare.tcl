# ============================================================================
# handoff_compare.tcl : port arcs of a timing model or of flat timing
# ============================================================================

source flow/settings.tcl

set handoff_dir [setting_from_env HANDOFF_DIR build/handoff/revA]
set corner      [setting_from_env HANDOFF_CORNER SS]
set view        [setting_from_env COMPARE_VIEW flat]
set table_file  [setting_from_env COMPARE_TABLE $handoff_dir/compare/${view}_$corner.txt]

if {$corner ni {SS TT FF}} { error "handoff compare: unknown corner $corner" }
if {$view ni {flat writer model}} { error "handoff compare: unknown view $view" }

proc read_text {file_name} {
  set channel [open $file_name]
  set text [read $channel]
  close $channel
  return $text
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Flat timing reads the routed netlist with the hand-off SPEF of the corner,
# in the chip's view (flat) or with the arcs that the model writer leaves out
# disabled (writer). The model is placed in a top of the same ports, taken
# from the netlist's own port list.
set netlist_file $handoff_dir/$top_module.v
set lib_file     [setting_from_env COMPARE_LIB $handoff_dir/${top_module}_$corner.lib]
if {$view ne "model"} {
  foreach lib [string map [list _SS_ _${corner}_] $slow_libs] { read_liberty $lib }
  read_verilog $netlist_file
  link_design $top_module
  read_spef $handoff_dir/${top_module}_$corner.spef
} else {
  read_liberty $lib_file

  set channel [open $netlist_file]
  set declarations {}
  set names {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend names $name
    } elseif {[llength $names] && [regexp {^\s*(wire|\w+\s+\w+\s*\()} $line]} {
      break
    }
  }
  close $channel
  if {![llength $names]} { error "handoff compare: no ports in $netlist_file" }

  set top_file [file rootname $table_file]_top.v
  set channel [open $top_file w]
  puts $channel "module ${top_module}_model_top ([join $names {, }]);"
  puts $channel [join $declarations "\n"]
  puts $channel "  $top_module u_model ([join [lmap name $names { format .%s(%s) $name $name }] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $top_file
  link_design ${top_module}_model_top
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Clocks, case analysis, derates and port loads come from the hand-off SDC,
# as the chip applies them. The models carry the block's derates in their
# setup and hold arcs, and their delay arcs take the derates of the session
# like any cell. Port delays, uncertainty and exceptions stay out, so that
# each arc is measured from a zero delay at the port. The memories' derates
# name cells that only flat timing holds.
set kept {create_clock set_propagated_clock set_case_analysis set_timing_derate
          set_load set_input_transition set_driving_cell}
foreach line [split [read_text $handoff_dir/${top_module}_func.sdc] "\n"] {
  if {![regexp {^\s*(\w+)} $line -> command] || $command ni $kept} continue
  if {$view eq "model" && [string match "*get_lib_cells*" $line]} continue
  eval $line
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Arcs left out by the model writer
# ----------------------------------------------------------------------------

# The writer's view disables the arcs that the model writer leaves out and
# flat timing follows (handoff_arcs.tcl).
source flow/handoff_arcs.tcl
set output_arcs 0
set held_arcs 0
if {$view eq "writer"} {
  lassign [disable_writer_arcs] output_arcs held_arcs
}

# Same-clock paths only, so that each arc is read against its own clock
foreach launch [all_clocks] {
  foreach capture [all_clocks] {
    if {$launch ne $capture} { set_false_path -from $launch -to $capture }
  }
}

set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set inputs  [lsort [lmap port [all_inputs] {
  if {[get_full_name $port] in $clock_ports} continue
  get_full_name $port
}]]
set outputs [lsort [lmap port [all_outputs] { get_full_name $port }]]

group_path -name outputs -to [all_outputs]
foreach clock [all_clocks] {
  set_output_delay 0 -clock $clock -add_delay [all_outputs]
}

set arcs [dict create]

# Keeps the larger value of an arc, or the smaller for the early side of a
# delay
proc keep_arc {kind from to edge side value} {
  global arcs
  set key [list $kind $from $to $edge $side]
  if {[dict exists $arcs $key]} {
    set old [dict get $arcs $key]
    if {$kind ne "setup" && $kind ne "hold" && $side eq "min"} {
      set value [expr {min($old, $value)}]
    } else {
      set value [expr {max($old, $value)}]
    }
  }
  dict set arcs $key $value
}

proc picoseconds {seconds} { expr {$seconds * 1e12} }

# ----------------------------------------------------------------------------
# Clock to output
# ----------------------------------------------------------------------------

# The latest and earliest arrival at each output for each clock edge, read
# from the arrival tags before any input has a delay.
with_output_to_variable unused { report_worst_slack -max }
foreach output $outputs {
  set vertex [lindex [[sta::get_port_pin [get_ports $output]] vertices] 0]
  foreach edge {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([\^v]) } [$path tag] -> clock mark]} continue
        set clock_edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set launch [[sta::find_clock $clock] time $clock_edge]
        keep_arc clock_to_output $clock:$clock_edge $output $edge $side \
          [picoseconds [expr {[$path arrival] - $launch}]]
      }
      $paths finish
    }
  }
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Every input starts at the edge of each clock. A setup or hold arc is the
# largest margin over the registers that the input reaches, as the model
# writer counts it. An input that reaches an output is read again for every
# output path.
foreach clock [all_clocks] {
  set_input_delay 0 -clock $clock -add_delay [get_ports $inputs]
}

foreach input $inputs {
  set reaches_output 0
  foreach edge {rise fall} {
    foreach path_end [find_timing_paths -${edge}_from [get_ports $input] -path_delay min_max \
                        -group_path_count 1 -endpoint_path_count 1] {
      if {[$path_end is_output_delay]} {
        set reaches_output 1
        continue
      }
      set clock_edge [$path_end target_clk_edge]
      set related [get_name [$clock_edge clock]]:[expr {[$clock_edge transition] eq "^" ? "rise" : "fall"}]
      set arrival [$path_end data_arrival_time]
      set latency [$path_end target_clk_delay]
      set margin  [$path_end margin]
      if {[$path_end min_max] eq "max"} {
        keep_arc setup $input $related $edge max [picoseconds [expr {$arrival - $latency + $margin}]]
      } else {
        keep_arc hold $input $related $edge min [picoseconds [expr {$latency - $arrival + $margin}]]
      }
    }
  }
  if {!$reaches_output} continue

  foreach path_end [find_timing_paths -from [get_ports $input] -path_group outputs -path_delay min_max \
                      -group_path_count 100000 -endpoint_path_count 4 -unique_edges_to_endpoint] {
    set output [get_full_name [$path_end pin]]
    set edge [expr {[$path_end end_transition] eq "^" ? "rise" : "fall"}]
    keep_arc input_to_output $input $output $edge [$path_end min_max] \
      [picoseconds [$path_end data_arrival_time]]
  }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

# The last line marks a complete table.
file mkdir [file dirname $table_file]
set channel [open $table_file w]
switch $view {
  flat    { set source "netlist and SPEF, no arc disabled" }
  writer  { set source "netlist and SPEF, $output_arcs output-to-output and $held_arcs held arcs disabled" }
  default { set source $lib_file }
}
puts $channel "# $view $corner: $source, [llength $inputs] inputs, [llength $outputs] outputs"
foreach key [lsort [dict keys $arcs]] {
  puts $channel [format "%-16s %-16s %-16s %-4s %-3s %10.3f" {*}$key [dict get $arcs $key]]
}
puts $channel "# end"
close $channel
puts "handoff compare: $view $corner, [dict size $arcs] arcs in $table_file"
