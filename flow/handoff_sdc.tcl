# ============================================================================
# handoff_sdc.tcl : parasitics and stand-alone constraints of one mode
# ============================================================================

source flow/settings.tcl
set flow_stage handoff

set mode        [setting_from_env HANDOFF_MODE func]
set handoff_dir [setting_from_env HANDOFF_DIR build/handoff/revA]
set mode_sdc    [setting_from_env HANDOFF_SDC build/handoff/constraints/${top_module}_$mode.sdc]
set corners     {SS TT FF}

if {$mode ni {func shift}} {
  error "handoff: unknown mode $mode"
}

# ----------------------------------------------------------------------------
# Libraries and database
# ----------------------------------------------------------------------------

# The port budgets count from a reference register, which the SDC picks as
# the one nearest the mean arrival at every corner loaded. All three corners
# are therefore loaded here, unlike the sessions of the timing models.
define_corners {*}$corners
foreach corner $corners {
  foreach lib [string map [list _SS_ _${corner}_] $slow_libs] {
    read_liberty -corner $corner $lib
  }
}
read_db $results_dir/6_final.odb

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The reference registers are chosen while the SDC is read, so the routed
# parasitics go in first. The functional session extracts them, and every
# later session reads its SPEF, so that all views rest on one extraction.
# The platform has one set of extraction rules, so the SS and FF files are
# copies of it, as in sign-off.
set spef_file $handoff_dir/${top_module}_TT.spef
if {$mode eq "func"} {
  source $rc_script
  extract_parasitics -ext_model_file $rcx_rules -for_timing
  write_spef $spef_file
  foreach corner {SS FF} {
    file copy -force $spef_file $handoff_dir/${top_module}_$corner.spef
  }
} else {
  read_spef $spef_file
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $mode_sdc
if {[info exists ::env(STAGE_HOOKS)]} { source $::env(STAGE_HOOKS) }

# write_sdc resolves every reference pin and sources nothing. Each corner's
# copy of a memory library repeats its derate lines, which are kept once.
set sdc_file $handoff_dir/${top_module}_$mode.sdc
write_sdc $sdc_file

set channel [open $sdc_file]
set lines [split [read $channel] "\n"]
close $channel

set kept {}
set seen [dict create]
foreach line $lines {
  if {[regexp {^\s*set_timing_derate} $line]} {
    if {[dict exists $seen $line]} continue
    dict set seen $line 1
  }
  lappend kept $line
}

set channel [open $sdc_file w]
puts -nonewline $channel [join $kept "\n"]
close $channel

# ----------------------------------------------------------------------------
# Clock latency
# ----------------------------------------------------------------------------

# The mean is taken as the port budgets count it, midway between early and
# late at each register. The earliest and latest arrivals carry the SDC's
# derates.
if {$mode ne "func"} { exit }

proc rising_latency {report} {
  set in_rise 0
  foreach line [split $report "\n"] {
    if {[string match "rise -> rise*" [string trim $line]]} { set in_rise 1 }
    if {$in_rise && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\s*$} $line -> early late]} {
      return [list $early $late]
    }
  }
  error "handoff: no rising-edge latency in report_clock_latency"
}

set channel [open $handoff_dir/clock_latency.txt w]
puts $channel [format "%-6s %-6s %9s %9s %9s" clock corner mean earliest latest]
foreach clock [all_clocks] {
  set name [get_property $clock name]
  foreach corner $corners {
    with_output_to_variable report \
      [list report_clock_latency -clocks $clock -scenes $corner -digits 1]
    lassign [rising_latency $report] earliest latest
    set mean [mean_clock_arrival $name $corner]
    puts $channel [format "%-6s %-6s %9.1f %9.1f %9.1f" $name $corner $mean $earliest $latest]
  }
}
close $channel
