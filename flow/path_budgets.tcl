# ============================================================================
# path_budgets.tcl : routed internal paths against their budgets
# ============================================================================

source flow/settings.tcl

set def_file  [setting_from_env PATH_DEF    build/pnr/final.def]
set spef_file [setting_from_env PATH_SPEF   build/signoff/mfe/parasitics/SS.spef]
set report_file  [setting_from_env PATH_REPORT build/checks/path_budgets.rpt]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_def $def_file
read_spef $spef_file

set ::clock_tree_built 1
foreach sdc $sdc_files { read_sdc $sdc }
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Path delay between two pins
# ----------------------------------------------------------------------------

# Worst data delay from the pins in from_pins to the pins in to_pins: the
# arrival at the end less the arrival at the first listed pin on the path,
# read from the full path reports, with the slack of that path. Fails if no
# path is found or a report line cannot be read.
proc worst_delay {label budget from_pins to_pins} {
  global channel
  global report_file
  set scratch $report_file.paths
  report_checks -path_delay max -through $from_pins -to $to_pins \
    -group_path_count 2000 -endpoint_path_count 1 -format full -digits 1 > $scratch
  set input [open $scratch]
  set text [read $input]
  close $input
  file delete $scratch
  set starts [dict create]
  foreach pin $from_pins { dict set starts [get_full_name $pin] 1 }
  set worst ""
  foreach path_text [lrange [split [regsub -all {Startpoint:} $text "\x01"] "\x01"] 1 end] {
    set first ""
    set last ""
    set end ""
    set slack ""
    foreach line [split $path_text "\n"] {
      if {[regexp {^\s*([-0-9.]+)\s+data arrival time} $line]} { break }
      if {[regexp {^\s*[-0-9.]+\s+([-0-9.]+)\s+[\^v]\s+(\S+)} $line -> time pin]} {
        if {$first eq "" && [dict exists $starts $pin]} { set first $time }
        set last $time
        set end $pin
      }
    }
    regexp {\n\s*([-0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $path_text -> slack
    if {$first eq "" || $slack eq ""} { error "path budgets: unread path report for $label" }
    set delay [expr {$last - $first}]
    if {$worst eq "" || $delay > [lindex $worst 0]} {
      set worst [list $delay $slack $end]
    }
  }
  if {$worst eq ""} { error "path budgets: no path for $label" }
  lassign $worst delay slack end
  set line [format "%-30s %7.1f ps  budget %5.0f ps  margin %+7.1f ps  slack %+7.1f ps  at %s" \
              $label $delay $budget [expr {$budget - $delay}] $slack $end]
  puts $line
  puts $channel $line
  if {$slack < 0} { incr ::failed }
}

proc macro_pins {instance_pattern pin_pattern} {
  set pins [get_pins -quiet $instance_pattern/$pin_pattern]
  if {![llength $pins]} { error "path budgets: no pins $instance_pattern/$pin_pattern" }
  return $pins
}

set failed 0
file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel "# routed SS paths of [file tail $def_file] with [file tail $spef_file]"

# ----------------------------------------------------------------------------
# Budgets of the specification, sections 8.3 and 13.3
# ----------------------------------------------------------------------------

# Each budget follows the core period of the constraints: 35 ps of setup
# uncertainty, 70 ps from clock to output and 30 ps of setup at a register,
# 240 ps from clock to output and 55 ps of setup at a memory (218 and 50 ps
# with the derate of 1.1), and the slot bit keeps slot_bit_reserve for clock
# skew between directories and banks and for OCV.
set period      [get_property [get_clocks clk] period]
set open_cycle  [expr {$period - 35}]
set register_budget [expr {$open_cycle - 70 - 30}]
set slot_bit_budget [expr {$open_cycle - 240 - 55 - $slot_bit_reserve}]
set capture_budget  [expr {$open_cycle - 240 - 30}]
puts $channel [format "# core period %.0f ps" $period]

set directory_outputs [macro_pins {u_directory.u_*_sram.u_ram} {rd_out[*]}]
set bank_outputs      [macro_pins {g_bank*.u_bank_port.u_sram.u_ram} {rd_out[*]}]
set slot_bit_pins     [macro_pins {g_bank*.u_bank_port.u_sram.u_ram} {addr_in[0]}]
set capture_pins      [get_pins {g_bank*.u_bank_port.capture_*/D}]

set remain_outputs [get_pins -quiet {u_cut.remain_q*/QN u_cut.remain_q*/Q}]
set remain_inputs  [get_pins -quiet {u_cut.remain_q*/D}]
if {![llength $remain_outputs] || ![llength $remain_inputs]} { error "path budgets: no pins of u_cut.remain_q" }

worst_delay "remaining-quantity loop" $register_budget $remain_outputs $remain_inputs
worst_delay "slot bit (directory to bank)" $slot_bit_budget $directory_outputs $slot_bit_pins
worst_delay "bank read to capture" $capture_budget $bank_outputs $capture_pins

# ----------------------------------------------------------------------------
# Path that revision B lengthens
# ----------------------------------------------------------------------------

# Owner bits of the record through the self-trade mask into the captured
# fillable quantity and match flag, which feed the running totals.
set owner_outputs {}
for {set bit 40} {$bit <= 49} {incr bit} {
  lappend owner_outputs {*}[macro_pins {g_bank*.u_bank_port.u_sram.u_ram} "rd_out\[$bit\]"]
}
set mask_pins [get_pins {g_bank*.u_bank_port.capture_fillable*/D g_bank*.u_bank_port.capture_match*/D}]
worst_delay "owner bits through the mask" $capture_budget $owner_outputs $mask_pins

close $channel

# A path of the table that misses its slack fails the check.
if {$failed} {
  error "path budgets: $failed path(s) with negative slack, see $report_file"
}
