# ============================================================================
# handoff_chip_view.tcl : chip timing of the hand-off netlist, as delivered
# ============================================================================

# A plain OpenSTA session with the kit's Liberty of one corner, the hand-off
# netlist, its SPEF and the functional SDC as delivered, as a chip's flat
# timing reads them. It reports the two arcs on which the models as written
# differed from flat timing, then disables the arcs that the model writer
# leaves out and reports them again, so that the report shows which of the
# two views chip timing sees.

source flow/settings.tcl
source flow/handoff_arcs.tcl

set handoff_dir [setting_from_env HANDOFF_DIR build/handoff/revA]
set corner      [setting_from_env HANDOFF_CORNER SS]
set report_file [setting_from_env CHIP_VIEW_REPORT $handoff_dir/chip_view_$corner.rpt]
if {$corner ni {SS TT FF}} { error "chip view: unknown corner $corner" }

foreach lib [string map [list _SS_ _${corner}_] $slow_libs] { read_liberty $lib }
read_verilog $handoff_dir/$top_module.v
link_design $top_module
read_spef $handoff_dir/${top_module}_$corner.spef
read_sdc $handoff_dir/${top_module}_func.sdc
set_propagated_clock [all_clocks]

# The late arrival of a rising fill_valid[2] from clk, and the setup slack
# of a rising fill_credit against clk with the SDC's port budgets, each from
# the worst path.
proc arcs {} {
  set paths [find_timing_paths -rise_to [get_ports {fill_valid[2]}] -path_delay max]
  if {![llength $paths]} { error "chip view: no path to fill_valid\[2\]" }
  set arrival [expr {[[lindex $paths 0] data_arrival_time] * 1e12}]
  set paths [find_timing_paths -rise_from [get_ports fill_credit] -path_delay max]
  if {![llength $paths]} { error "chip view: no path from fill_credit" }
  set path [lindex $paths 0]
  list $arrival [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]
}

lassign [arcs] valid_delivered credit_delivered end_delivered
lassign [disable_writer_arcs] output_arcs held_arcs
lassign [arcs] valid_writer credit_writer end_writer

set channel [open $report_file w]
puts $channel "Chip timing of the hand-off netlist at $corner: kit Liberty, [file tail $handoff_dir]/$top_module.v,"
puts $channel "${top_module}_$corner.spef and ${top_module}_func.sdc as delivered, in a plain OpenSTA session"
puts $channel ""
puts $channel [format "%-50s %18s %20s" "View" "fill_valid\[2\] rise" "fill_credit rise"]
puts $channel [format "%-50s %18s %20s" "" "late arrival, ps" "setup slack, ps"]
puts $channel [format "%-50s %18.2f %20.2f" "As delivered, no arc disabled" $valid_delivered $credit_delivered]
puts $channel [format "%-50s %18.2f %20.2f" "$output_arcs output-to-output and $held_arcs held arcs disabled" \
                 $valid_writer $credit_writer]
puts $channel [format "%-50s %18.2f %20.2f" "Difference" [expr {$valid_delivered - $valid_writer}] \
                 [expr {$credit_writer - $credit_delivered}]]
puts $channel ""
puts $channel "fill_credit ends at $end_delivered as delivered and at $end_writer with the arcs disabled."
close $channel
puts "chip view: $corner written to $report_file"
