# ============================================================================
# synth.tcl : gatesyn synthesis of the sweep engine at SS
# ============================================================================

set root    [file normalize [file join [file dirname [info script]] ..]]
set out_dir [file normalize [lindex $argv 0]]
set top     [lindex $argv 1]
set sources [lrange $argv 2 end]
file mkdir $out_dir/reports

set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set kit $env(FLOW_HOME)/platforms/asap7/lib/NLDM

proc kit_library {kit group flavour} {
  set found [glob -nocomplain $kit/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
  if {[llength $found] != 1} {
    error "expected one $group $flavour SS library in $kit, found [llength $found]"
  }
  return [lindex $found 0]
}

# LVT is read first: it sets the units (ps, fF) and is the base flavour.
# Macro views are in ns and pF, so they come after the cells.
set libraries {}
foreach flavour {LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    lappend libraries [kit_library $kit $group $flavour]
  }
}
lappend libraries $kit/fakeram_256x64.lib $kit/fakeram7_64x28.lib

set library_list [open $out_dir/libraries.txt w]
foreach library $libraries {
  read_liberty $library
  puts $library_list $library
}
close $library_list

# Every flop must have an SDFH twin for the scan swap after the floorplan.
# Flops with Q (x4), falling-edge, set/reset and latch cells have none, and
# scan flops come only from that swap. Flops stay LVT.
set_dont_use {
  DFFHQx4_ASAP7_75t_*
  DFFLQ*
  DFFASRHQNx1_ASAP7_75t_*
  DHLx* DLLx*
  SDFH* SDFL*
  DFFHQNx*_ASAP7_75t_SL
}

# SLVT counts as twice its area, so it is chosen only on paths that need it.
set_layout_estimate -figures {leak_price 1.0}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$sources
link_design $top

# An always-enabled gate would be dissolved without this.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# The scan bypass of the core reset is kept apart from the logic that reads
# it. Folded into that logic, it leaves rst_n timed to every reset flop,
# although test_mode = 0 in functional mode holds the bypass off.
set_dont_touch [get_nets u_reset_sync.rst]

# Nets that a build names in SYNTH_KEEP_NETS are kept apart in the same way.
# The 950 MHz grade names the port reset's bypass: folded into the output
# gates, it leaves rst_n timed through to md_valid and fill_valid, 1,110 ps of
# port delay against a 1,052 ps period. The frozen netlists of the 850 MHz
# layouts are synthesized without it, as they were.
if {[info exists env(SYNTH_KEEP_NETS)]} {
  foreach net $env(SYNTH_KEEP_NETS) {
    set_dont_touch [get_nets $net]
  }
}

read_sdc -read_dir /opt/signoff $root/constraints/mfe_func.sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

file delete -force $out_dir/$top.v
synthesize -effort high -stages $out_dir/stages

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_results                           > $out_dir/reports/results.txt
report_estimate -path_count 4            > $out_dir/reports/estimate.txt
report_checks -path_count 10             > $out_dir/reports/paths.txt
report_checks -path_count 10 -format end > $out_dir/reports/endpoints.txt
report_cell_usage -flat                  > $out_dir/reports/cells.txt
report_check_types                       > $out_dir/reports/electrical.txt

# Cell classes
set cells   0
set slvt    0
set buffers 0
set macros  0
set cell_area  0.0
set macro_area 0.0
foreach cell [get_cells *] {
  set area [get_property $cell area]
  if {[get_property $cell is_macro]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  set master [get_property $cell ref_name]
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
  if {[regexp {^(BUF|HB|TIE)} $master]} {
    incr buffers
  }
}
set slvt_share [expr {$cells ? double($slvt) / $cells : 0.0}]

# The layout estimate counts the buffers that placement will build, and
# report_checks does not. Both worst slacks are kept.
set slack ""
set estimate [open $out_dir/reports/estimate.txt]
foreach line [split [read $estimate] \n] {
  if {[regexp {^Path from .*, slack (-?[0-9.]+)$} $line -> path_slack]} {
    if {$slack eq "" || $path_slack < $slack} {
      set slack $path_slack
    }
  }
}
close $estimate
if {$slack eq ""} {
  error "no timed path in $out_dir/reports/estimate.txt"
}

set summary [open $out_dir/reports/summary.txt w]
puts $summary [format "%-20s %d"    standard_cells $cells]
puts $summary [format "%-20s %d"    buffers_and_ties $buffers]
puts $summary [format "%-20s %d"    macros $macros]
puts $summary [format "%-20s %.1f"  cell_area_um2 $cell_area]
puts $summary [format "%-20s %.1f"  macro_area_um2 $macro_area]
puts $summary [format "%-20s %d"    slvt_cells $slvt]
puts $summary [format "%-20s %.4f"  slvt_share $slvt_share]
puts $summary [format "%-20s %.1f"  estimate_slack_ps $slack]
puts $summary [format "%-20s %.1f"  unbuffered_slack_ps [worst_slack -max]]
close $summary

# The specification caps SLVT at 32% of the cells.
set slvt_limit 0.32
if {$slvt_share > $slvt_limit} {
  puts stderr [format "ERROR: SLVT share %.4f is over the limit of %.2f" $slvt_share $slvt_limit]
  exit 1
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

write_netlist $out_dir/$top.v
