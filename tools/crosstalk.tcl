# ============================================================================
# crosstalk.tcl : routed timing with the router's coupling model on
# ============================================================================

# The layout stages time without coupling from the clock tree on, because
# sign-off times without it. This estimate reads the final database again
# and times it twice with the same share of late data as the layout stages
# (0.94): with the coupling model as sign-off would find it (-coupling 2),
# and without coupling (-coupling 1), as a baseline. Setup at SS and hold at
# FF are reported with the number of failing endpoints. The coupled run
# comes first, so that the baseline can time the same endpoints again for
# the sort by cause (scripts/crosstalk_sort.py).

source flow/settings.tcl
source flow/path_classes.tcl

set database    [setting_from_env XTALK_DB     $results_dir/6_final.odb]
set report_file [setting_from_env XTALK_REPORT build/checks/crosstalk.rpt]
set sort_file   [file rootname $report_file]_sort.rpt
set paths_dir   [file rootname $report_file]_paths

define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $database
set ::clock_tree_built 1
foreach sdc $sdc_files { read_sdc $sdc }
set_propagated_clock [all_clocks]
source $rc_script

file mkdir [file dirname $report_file]
file delete -force $paths_dir $sort_file
file mkdir $paths_dir

# ----------------------------------------------------------------------------
# Worst slack and failing endpoints
# ----------------------------------------------------------------------------

proc path_ends {kind scene args} {
  set path [expr {$kind eq "setup" ? "max" : "min"}]
  find_timing_paths -path_delay $path -scenes $scene \
    -group_path_count 1000000 -endpoint_path_count 1 {*}$args
}

proc endpoint_figures {kind scene} {
  set ends [path_ends $kind $scene -slack_max 1e30]
  if {![llength $ends]} { error "crosstalk: no $kind path at $scene" }
  set worst ""
  set failing 0
  foreach end $ends {
    set slack [expr {[$end slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    if {$slack < 0} { incr failing }
  }
  list $worst $failing [llength $ends]
}

# Report lines of one model, and the failing endpoints of each check
proc figure_lines {model} {
  upvar failing_count failing_count
  set lines {}
  foreach {kind scene} {setup slow hold fast hold slow setup fast} {
    lassign [endpoint_figures $kind $scene] worst failing total
    dict set failing_count $kind $scene $failing
    lappend lines [format "%-11s %-5s %-4s worst slack %+7.1f ps  failing endpoints %5d of %d" \
                     $model $kind $scene $worst $failing $total]
  }
  return $lines
}

# ----------------------------------------------------------------------------
# Paths of the failing endpoints
# ----------------------------------------------------------------------------

# Every failing endpoint of setup at SS and hold at FF is written with its
# worst coupled path, clock paths and nets included, and the same path is
# timed again without coupling through each of its pins. The JSON report
# rounds times to four digits, so exact slacks go to a table beside it.
set checks {setup slow hold fast}

proc failing_paths {kind scene} {
  lmap end [path_ends $kind $scene -slack_max 0] {
    if {[$end slack] >= 0} continue
    set pins [lreverse [[$end path] pins]]
    set start [lsearch -exact $pins [$end startpoint]]
    if {$start < 0} { error "crosstalk: no startpoint on the path to [get_full_name [$end pin]]" }
    list [$end pin] [lrange $pins $start end-1]
  }
}

proc write_paths {model kind scene paths} {
  global paths_dir
  set path  [expr {$kind eq "setup" ? "max" : "min"}]
  set json  [open $paths_dir/${kind}_$model.json w]
  set table [open $paths_dir/${kind}_$model.tsv w]
  foreach entry $paths {
    lassign $entry endpoint pins
    set through {}
    foreach pin $pins { lappend through -through $pin }
    set ends [find_timing_paths -path_delay $path -scenes $scene {*}$through -to $endpoint]
    if {[llength $ends] != 1} {
      error "crosstalk: [llength $ends] $model paths through the path to [get_full_name $endpoint]"
    }
    set end [lindex $ends 0]
    set clocks [lmap clock [list [$end startpoint_clock] [$end endpoint_clock]] {
      if {$clock eq "" || $clock eq "NULL"} { string cat none } else { get_name $clock }
    }]
    puts $table [join [list [get_full_name $endpoint] [$end path_group_name] {*}$clocks \
      [format %.3f [expr {[$end slack] * 1e12}]]] "\t"]
    with_output_to_variable text {
      report_checks -path_delay $path -scenes $scene -format json \
        -fields {net capacitance slew} {*}$through -to $endpoint
    }
    puts $json $text
  }
  close $json
  close $table
}

# ----------------------------------------------------------------------------
# Coupled timing
# ----------------------------------------------------------------------------

set_signoff_aim -share 0.94 -coupling 2
extract_parasitics -ext_model_file $rcx_rules -for_timing -pairs
set coupled_lines [figure_lines coupling]
set coupled_worst [dict create]
foreach {kind scene} $checks {
  dict set coupled_worst $kind [lindex [endpoint_figures $kind $scene] 0]
}
lappend coupled_lines {*}[path_class_lines coupling]

set failing [dict create]
set channel [open $paths_dir/failing.tsv w]
foreach {kind scene} $checks {
  dict set failing $kind [failing_paths $kind $scene]
  write_paths coupled $kind $scene [dict get $failing $kind]
  puts $channel "$kind\t[dict get $failing_count $kind $scene]"
}
close $channel

# Couplings of every net on a failing path, from the router's list: a line
# for each net with its wire and coupled capacitance, and one for each
# neighbour with the capacitance between the two, all in fF.
set nets [dict create]
foreach kind [dict keys $failing] {
  set channel [open $paths_dir/${kind}_coupled.json]
  set text [read $channel]
  close $channel
  foreach {match net} [regexp -all -inline {"net": "([^"]*)"} $text] {
    dict set nets $net 1
  }
}
set channel [open $paths_dir/couplings.tsv w]
foreach net [dict keys $nets] {
  with_output_to_variable text { report_net_couplings -digits 4 $net }
  if {![regexp {Net (\S+): ([0-9.]+) fF, coupled ([0-9.]+)} $text -> name wire coupled]} continue
  puts $channel [join [list net $name $wire $coupled] "\t"]
  foreach {match neighbour value} [regexp -all -inline -line {^  (\S+) ([0-9.]+)$} $text] {
    puts $channel [join [list neighbour $name $neighbour $value] "\t"]
  }
}
close $channel

# ----------------------------------------------------------------------------
# Baseline without coupling
# ----------------------------------------------------------------------------

set_signoff_aim -share 0.94 -coupling 1
extract_parasitics -ext_model_file $rcx_rules -for_timing
set plain_lines [figure_lines "no coupling"]
lappend plain_lines {*}[path_class_lines "no coupling"]
foreach {kind scene} $checks {
  write_paths plain $kind $scene [dict get $failing $kind]
}

set channel [open $report_file w]
puts $channel "# [file tail $database], router's extraction, late data share 0.94"
foreach line [concat $plain_lines $coupled_lines] {
  puts $line
  puts $channel $line
}
close $channel

# ----------------------------------------------------------------------------
# Sort by cause
# ----------------------------------------------------------------------------

# A database outside the results folder is an ECO of the one inside it, and
# its nets are compared with those of the base.
set sort_args [list --paths $paths_dir --def [file dirname $database]/final.def --out $sort_file]
if {[file normalize [file dirname $database]] ne [file normalize $results_dir]} {
  lappend sort_args --base-def $results_dir/final.def
}
exec python3 scripts/crosstalk_sort.py {*}$sort_args >@ stdout 2>@ stderr

# A grade that closes with the coupling counted fails here on a coupled miss
# of setup at SS or hold at FF.
if {[setting_from_env XTALK_REQUIRED 0]} {
  foreach {kind scene} $checks {
    if {[dict get $coupled_worst $kind] < 0} {
      puts stderr [format "crosstalk: coupled %s at %s misses by %.1f ps" $kind $scene \
                     [dict get $coupled_worst $kind]]
      exit 1
    }
  }
  puts "crosstalk: coupled setup at SS and hold at FF met"
}
