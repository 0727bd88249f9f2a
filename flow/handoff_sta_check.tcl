# ============================================================================
# handoff_sta_check.tcl : hand-off views read in plain OpenSTA
# ============================================================================

source flow/settings.tcl

set handoff_dir [setting_from_env HANDOFF_DIR build/handoff/revA]
set check_dir   $handoff_dir/check
set mode        [setting_from_env HANDOFF_MODE ""]
set corner      [setting_from_env HANDOFF_CORNER ""]
set failures    0

proc fail {message} {
  global failures
  puts "handoff check: FAIL $message"
  incr failures
}

# The warning and error lines that a command prints, from a log of its own.
# An error that stops the command counts as one.
proc printed_faults {log command} {
  log_begin $log
  set status [catch {uplevel #0 $command} message]
  log_end
  set channel [open $log]
  set faults [regexp -all -inline -line {^(?:Warning|Error).*$} [read $channel]]
  close $channel
  if {$status} { lappend faults "Error: $message" }
  return $faults
}

proc read_text {file_name} {
  set channel [open $file_name]
  set text [read $channel]
  close $channel
  return $text
}

# The ports of the abstract, as the first part of the check found them
set abstract_ports {}
foreach line [split [read_text $check_dir/abstract.txt] "\n"] {
  if {[lindex $line 0] eq "PIN"} { lappend abstract_ports [lindex $line 1] }
}
set abstract_ports [lsort -unique $abstract_ports]
if {![llength $abstract_ports]} { error "handoff check: no pins in $check_dir/abstract.txt" }

# ----------------------------------------------------------------------------
# Constraints of one mode, with the netlist and parasitics
# ----------------------------------------------------------------------------

# Exceptions as command, options, clocks and value, so that the resolved
# file can be compared with the project's.
proc exceptions {text} {
  regsub -all {\\\n\s*} $text " " text
  set found {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(set_max_delay|set_min_delay|set_false_path|set_multicycle_path|set_clock_groups)\s} \
            $line -> command]} continue
    set clocks [regexp -all -inline {(?:-from|-to|-through)\s+\[get_clocks\s+\{?\w+\}?\]} $line]
    regsub -all {\[[^\]]*\]} $line "" bare
    set words   [lrange $bare 1 end]
    set options [lsort [lsearch -all -inline -regexp $words {^-[a-z]}]]
    set values  [lmap word [lsearch -all -inline -regexp $words {^[0-9.]+$}] { format %.3f $word }]
    lappend found [list $command $options [regsub -all {[\{\}]} $clocks ""] $values]
  }
  return [lsort $found]
}

if {$mode ne ""} {
  set sdc_file $handoff_dir/${top_module}_$mode.sdc
  set sdc_text [read_text $sdc_file]
  set before   $failures

  # Stand-alone text
  if {[regexp -line {^\s*source\s} $sdc_text]} { fail "$sdc_file sources a file" }
  if {[regexp {/opt/signoff|mean_clock_arrival|at_mean_arrival} $sdc_text]} {
    fail "$sdc_file leans on the sign-off installation's SDC procedures"
  }
  if {[regexp -line {^\s*set_driving_cell} $sdc_text]} { fail "$sdc_file has set_driving_cell" }

  # The timing models leave these out, so the SDC must carry each of them.
  # The project's file takes the core period from a variable, which the
  # handed file resolves.
  set project_text [read_text constraints/${top_module}_$mode.sdc]
  if {[regexp {create_clock\s+-name\s+clk\s+-period\s+([0-9.]+)} $sdc_text -> core_period]} {
    set project_text [string map [list {$core_period} $core_period] $project_text]
  }
  set expected [exceptions $project_text]
  set handed   [exceptions $sdc_text]
  if {$handed ne $expected} {
    fail "$sdc_file has exceptions {$handed}, the project {$expected}"
  }
  if {$failures == $before} {
    puts "handoff check: $mode SDC stands alone, [llength $handed] exceptions as in the project"
  }

  foreach lib [string map {_SS_ _TT_} $slow_libs] { read_liberty $lib }
  read_verilog $handoff_dir/$top_module.v
  link_design $top_module

  set ports [lsort [lmap port [get_ports *] { get_full_name $port }]]
  if {$ports ne $abstract_ports} {
    fail "netlist has [llength $ports] ports, the abstract [llength $abstract_ports], or other names"
  }

  # Constant outputs
  # Taken before the constraints, whose case analysis holds more ports. The
  # model sessions compare their ties with this list.
  if {$mode eq "func"} {
    set channel [open $check_dir/constant_outputs.txt w]
    foreach port [all_outputs] {
      with_output_to_variable value [list report_constant $port]
      if {[regexp {\s([01])\s*$} $value -> level]} {
        puts $channel "[get_full_name $port] $level"
      }
    }
    close $channel
  }

  # Parasitics
  # Drivers of dangling nets (unused adder outputs) have no wire to annotate.
  if {$mode eq "func"} {
    foreach spef_corner {SS TT FF} {
      set spef_file $handoff_dir/${top_module}_$spef_corner.spef
      read_spef -name $spef_corner $spef_file
      with_output_to_variable annotation \
        [list report_parasitic_annotation -name $spef_corner -report_unannotated]
      if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
          || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        fail "no annotation count after reading $spef_file"
        continue
      }
      set before $failures
      set dangling 0
      set missing {}
      foreach pin_name [regexp -all -inline -line {^\s+\S+/\S+\s*$} $annotation] {
        set net [get_nets -of_objects [get_pins [string trim $pin_name]]]
        set loads [llength [get_pins -of_objects $net]]
        incr loads [llength [get_ports -quiet -of_objects $net]]
        if {$loads > 1} { lappend missing [string trim $pin_name] } else { incr dangling }
      }
      if {$dangling + [llength $missing] != $unannotated} {
        fail "$spef_file: unannotated driver list does not match its count of $unannotated"
      }
      if {[llength $missing] || $partial} {
        fail "$spef_file: [llength $missing] loaded and $partial partly annotated drivers"
      }
      if {$failures == $before} {
        puts "handoff check: $spef_corner SPEF annotates every loaded driver, $dangling dangling drivers"
      }
    }
  }

  # Constraints as read
  set before $failures
  foreach fault [printed_faults $check_dir/read_$mode.log [list read_sdc $sdc_file]] {
    fail "reading $sdc_file: $fault"
  }

  # In shift mode OpenSTA passes no edge through a clock gate whose test
  # enable is held at 1, so the registers behind the gates, and the outputs
  # that they drive, are untimed there. Sign-off times them. Only the port
  # delays are judged in that mode.
  set setup_checks {-no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks}
  if {$mode eq "func"} { lappend setup_checks -unconstrained_endpoints }
  foreach fault [printed_faults $check_dir/setup_$mode.log [list check_setup -verbose {*}$setup_checks]] {
    fail "check_setup in $mode: $fault"
  }

  # Spare flip-flops have their clock pin tied low until a fix takes one, so
  # they are the only registers allowed without a clock.
  set clocked [dict create]
  foreach pin [all_registers -clock_pins -clock [all_clocks]] {
    dict set clocked [get_full_name $pin] 1
  }
  set spares 0
  foreach pin [all_registers -clock_pins] {
    if {[dict exists $clocked [get_full_name $pin]]} continue
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] == 1 &&
        [string match TIELO* [get_property [get_cells -of_objects $drivers] ref_name]]} {
      incr spares
    } else {
      fail "$mode: register clock pin [get_full_name $pin] has no clock"
    }
  }
  if {$spares} { puts "handoff check: $mode: $spares spare flip-flops with a tied clock" }
  if {[llength [all_clocks]] != 2} { fail "$mode SDC gives [llength [all_clocks]] clocks" }
  if {$failures == $before} {
    puts "handoff check: $mode SDC read with no warning, check_setup [join $setup_checks] clean"
  }
}

# ----------------------------------------------------------------------------
# Timing model of one corner
# ----------------------------------------------------------------------------

if {$corner ne ""} {
  set lib_file $handoff_dir/${top_module}_$corner.lib
  foreach fault [printed_faults $check_dir/model_$corner.log [list read_liberty $lib_file]] {
    fail "reading $lib_file: $fault"
  }

  set top_file $check_dir/model_top.v
  set channel [open $top_file w]
  puts $channel "module ${top_module}_model_top ();\n  $top_module u_model ();\nendmodule"
  close $channel
  read_verilog $top_file
  link_design ${top_module}_model_top

  set pins [lsort [lmap pin [get_pins u_model/*] { string range [get_full_name $pin] 8 end }]]
  if {$pins ne $abstract_ports} {
    fail "$lib_file has [llength $pins] pins, the abstract [llength $abstract_ports], or other names"
  }

  # Every output of the model either has an arc or holds a value that the
  # netlist holds too.
  set ties {}
  set bare {}
  foreach pin [get_pins u_model/*] {
    if {[get_property $pin direction] ne "output"} continue
    set name [string range [get_full_name $pin] 8 end]
    with_output_to_variable value [list report_constant $pin]
    if {[regexp {\s([01])\s*$} $value -> level]} {
      lappend ties "$name $level"
    } elseif {![llength [get_timing_edges -to $pin]]} {
      lappend bare $name
    }
  }
  if {[llength $bare]} { fail "$lib_file: [llength $bare] outputs with no arc and no value, first [lindex $bare 0]" }

  set netlist_ties [lsort [split [string trim [read_text $check_dir/constant_outputs.txt]] "\n"]]
  if {[lsort $ties] ne $netlist_ties} {
    fail "$lib_file ties {[lsort $ties]}, the netlist holds {$netlist_ties}"
  }
  if {!$failures} {
    puts "handoff check: $corner model read with no warning, [llength $ties] outputs tied as in the netlist"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
  puts "handoff check: $failures failures in OpenSTA"
  exit 1
}
