# ============================================================================
# clock_arrivals.tcl : clock arrival at every sink, one corner
# ============================================================================

source flow/settings.tcl
set flow_stage handoff

set corner     [setting_from_env ARRIVAL_CORNER SS]
set table_file [setting_from_env ARRIVAL_TABLE build/checks/clock_arrivals/$corner.tsv]

if {$corner ni {SS TT FF}} { error "clock arrivals: unknown corner $corner" }

# ----------------------------------------------------------------------------
# Libraries, database and parasitics
# ----------------------------------------------------------------------------

# One corner a session, because with several corners loaded OpenSTA mixes
# their latencies.
foreach lib [string map [list _SS_ _${corner}_] $slow_libs] { read_liberty $lib }
read_db $results_dir/6_final.odb

# Unlike the hand-off views, the functional constraints keep a driving cell
# on the clock ports, so a change of load on a root net counts as well.
set ::clock_tree_built 1
foreach sdc $sdc_files { read_sdc $sdc }
set_propagated_clock [all_clocks]

# The arrivals are timed by the tables alone, as the hand-off views that the
# chip balances against. The hooks end the timing aim that the routed
# database carries before extraction, so that a database built with another
# aim is extracted and timed like the reference.
if {![info exists ::env(STAGE_HOOKS)]} { error "clock arrivals: no STAGE_HOOKS" }
source $::env(STAGE_HOOKS)

source $rc_script
extract_parasitics -ext_model_file $rcx_rules -for_timing

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

set check_roles {setup hold recovery removal}
set block [ord::get_db_block]

proc checked {pin} {
  global check_roles
  set found 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] in $check_roles} { set found 1 }
    }
    $edges finish
  }
  return $found
}

proc clock_outputs {cell} {
  lmap pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {![sta::is_clock $pin]} continue
    set pin
  }
}

# A sink is a load of the clock network where the clock is checked or goes
# no further: register, memory and clock gate clock pins, and any other leaf.
# Each is listed as {pin instance port kind cell}.
proc clock_sinks {clock} {
  global block
  set registers [dict create]
  foreach pin [all_registers -clock_pins] { dict set registers [get_full_name $pin] 1 }

  set sinks {}
  set seen [dict create]
  set nets [get_nets -of_objects [get_property $clock sources]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1

    foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
      lappend sinks [list $port - [get_full_name $port] port -]
    }

    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell    [get_cells -of_objects $pin]
      set name    [get_full_name $cell]
      set master  [get_property $cell ref_name]
      set outputs [clock_outputs $cell]
      foreach output $outputs { lappend nets [get_nets -of_objects $output] }

      if {[dict exists $registers [get_full_name $pin]]} {
        set instance [$block findInst [string map {\\ {}} $name]]
        if {$instance eq "NULL"} { error "clock arrivals: no instance $name in the database" }
        set kind [expr {[[$instance getMaster] isBlock] ? "macro" : "register"}]
      } elseif {[checked $pin]} {
        set kind [expr {[llength $outputs] ? "gate" : "check"}]
      } elseif {![llength $outputs]} {
        set kind leaf
      } else {
        continue
      }
      lappend sinks [list $pin $name [get_name $pin] $kind $master]
    }
  }

  # Every register that the timer clocks from this clock must be found.
  set found [dict create]
  foreach sink $sinks { dict set found [get_full_name [lindex $sink 0]] 1 }
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {![dict exists $found [get_full_name $pin]]} {
      error "clock arrivals: register clock pin [get_full_name $pin] not reached from [get_name $clock]"
    }
  }
  return $sinks
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Early and late arrival of the clock's rising edge at the pin, with the edge
# that it makes there (r or f). A pin that both edges of the pin reach from
# the one clock edge cannot be compared and fails the session.
proc rising_arrival {clock pin} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  set head "([get_name $clock] ^) "
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {[string first $head $line] != 0} continue
    set fields [string range $line [string length $head] end]
    if {![regexp {^r (\S+):(\S+) f (\S+):(\S+)$} $fields -> rise_early rise_late fall_early fall_late]} {
      error "clock arrivals: unread arrival line '$line' at [get_full_name $pin]"
    }
    set edges {}
    if {[string is double -strict $rise_early] && [string is double -strict $rise_late]} {
      lappend edges [list r $rise_early $rise_late]
    }
    if {[string is double -strict $fall_early] && [string is double -strict $fall_late]} {
      lappend edges [list f $fall_early $fall_late]
    }
    if {[llength $edges] != 1} {
      error "clock arrivals: [llength $edges] edges of [get_name $clock] at [get_full_name $pin]"
    }
    return [lindex $edges 0]
  }
  error "clock arrivals: no rising edge of [get_name $clock] at [get_full_name $pin]"
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

# Written under a temporary name and renamed at the end, so that a session
# that fails leaves no table.
file mkdir [file dirname $table_file]
set scratch $table_file.part
set channel [open $scratch w]
puts $channel "# clock arrivals\t$results_dir/6_final.odb\t$corner"
puts $channel [join {clock instance pin kind cell edge early late} "\t"]

set total 0
foreach clock [all_clocks] {
  set sinks [clock_sinks $clock]
  if {![llength $sinks]} { error "clock arrivals: no sink of [get_name $clock]" }
  set kinds [dict create]
  foreach sink $sinks {
    lassign $sink pin instance port kind master
    lassign [rising_arrival $clock $pin] edge early late
    puts $channel [join [list [get_name $clock] $instance $port $kind $master $edge $early $late] "\t"]
    dict incr kinds $kind
  }
  incr total [llength $sinks]
  set counts [lmap {kind count} $kinds { string cat "$count $kind" }]
  puts "clock arrivals: [get_name $clock] at $corner, [llength $sinks] sinks ([join $counts {, }])"
}

puts $channel "# sinks\t$total"
close $channel
file rename -force $scratch $table_file
puts "clock arrivals: $total sinks written to $table_file"
