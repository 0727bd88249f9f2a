# ============================================================================
# path_classes.tcl : worst setup paths by class of the core cycle
# ============================================================================

# Classes of the specification's budgets: the remaining-quantity loop, the
# slot bit from the directories to the bank address pins, the bank read to
# the capture registers, the ports, and the other register paths, where
# long control nets lie. Each is given by the options of find_timing_paths.
proc path_classes {} {
  set banks       {g_bank*.u_bank_port.u_sram.u_ram}
  set directories {u_directory.u_*_sram.u_ram}
  set core_inputs [lmap port [all_inputs] {
    if {[get_name $port] in {clk hclk}} continue
    set port
  }]
  list \
    "remaining-quantity loop" [list -to [get_pins u_cut.remain_q*/D]] \
    "slot bit"                [list -through [get_pins $directories/rd_out*] -to [get_pins "$banks/addr_in\[0\]"]] \
    "bank read"               [list -through [get_pins $banks/rd_out*] -to [get_pins g_bank*.u_bank_port.capture_*/D]] \
    "input ports"             [list -from $core_inputs] \
    "output ports"            [list -to [all_outputs]]
}

# Worst setup slack at SS of each class and of the other paths of clk, as
# report lines headed by label. A path counts as other unless it starts at a
# port or ends at a port, in the remaining-quantity loop or at a bank.
proc path_class_lines {label} {
  set lines {}
  foreach {name options} [path_classes] {
    set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 1 {*}$options]
    if {![llength $ends]} { error "path classes: no path for $name" }
    set end [lindex $ends 0]
    lappend lines [format "%-11s %-24s %+7.1f ps  %s" $label $name \
                     [expr {[$end slack] * 1e12}] [get_full_name [$end pin]]]
  }
  set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 2000 \
              -endpoint_path_count 1 -from [all_registers -clock clk] -to [all_registers -clock clk]]
  set ends [lsort -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $ends]
  set other ""
  foreach end $ends {
    set pin [get_full_name [$end pin]]
    if {[string match u_cut.remain_q* $pin] || [string match g_bank*.u_bank_port.* $pin]} continue
    set other $end
    break
  }
  if {$other eq ""} { error "path classes: no other register path among the 2000 worst" }
  lappend lines [format "%-11s %-24s %+7.1f ps  %s" $label "other register paths" \
                   [expr {[$other slack] * 1e12}] [get_full_name [$other pin]]]
  return $lines
}
