# ============================================================================
# victim_procs.tcl : coupling victims spaced on the detailed routes
# ============================================================================
# Coupling hastens the early edge of a net by its share of coupled
# capacitance. Where the crosstalk estimate (full extraction, coupling
# counted) finds a hold miss at FF that the tables alone do not, the data
# nets of that path are given a rule of wider spacing and routed again,
# before the repair on the detailed routes pads what is left.

# Data nets of the worst early path of each endpoint under the margin at FF
# with the coupling counted, where the same endpoint meets the margin
# without it
proc hold_victim_nets {margin} {
  global rcx_rules
  crosstalk_aim 1
  extract_parasitics -ext_model_file $rcx_rules -for_timing -pairs
  set coupled [dict create]
  foreach end [find_timing_paths -path_delay min -scenes fast -group_path_count 100000000 \
                 -endpoint_path_count 1 -slack_max $margin] {
    set nets {}
    foreach pin [[$end path] pins] {
      set name [get_full_name $pin]
      if {[string first / $name] < 0} continue
      set inst [[ord::get_db_block] findInst [file dirname $name]]
      if {$inst eq "NULL"} continue
      set iterm [$inst findITerm [file tail $name]]
      if {$iterm eq "NULL" || ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      lappend nets [[$iterm getNet] getName]
    }
    dict set coupled [get_full_name [$end pin]] $nets
  }
  crosstalk_aim 0
  extract_parasitics -ext_model_file $rcx_rules -for_timing
  set victims [dict create]
  set ends 0
  set block [ord::get_db_block]
  dict for {endpoint nets} $coupled {
    set pin [get_pins -quiet $endpoint]
    if {![llength $pin]} { set pin [get_ports $endpoint] }
    set plain [find_timing_paths -path_delay min -scenes fast -to $pin -group_path_count 1]
    if {![llength $plain] || [tcl::mathfunc::min {*}[lmap end $plain { expr {[$end slack] * 1e12} }]] < $margin} continue
    incr ends
    foreach name $nets {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
      dict set victims $name 1
    }
  }
  puts "hold victims: $ends endpoints under $margin ps at FF with coupling alone, [dict size $victims] data nets"
  return [dict keys $victims]
}

# Gives the nets the rule and routes them again; returns the router's
# violations.
proc space_nets {nets rule spacing drc_report} {
  global signal_layers
  set block [ord::get_db_block]
  if {[[ord::get_db_block] findNonDefaultRule $rule] eq "NULL"} {
    create_ndr -name $rule -spacing $spacing
  }
  global_route -start_incremental
  foreach name $nets {
    assign_ndr -ndr $rule -net $name
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer    [lindex [split $signal_layers -] 1] \
    -verbose 0
  detailed_route_num_drvs
}

# Data nets of the worst late path of each endpoint under the margin at SS
# with the coupling counted, where the same endpoint meets the margin
# without it. The session times with the coupling on return.
proc setup_victim_nets {margin scenes} {
  global rcx_rules
  crosstalk_aim 1
  extract_parasitics -ext_model_file $rcx_rules -for_timing -pairs
  set coupled [dict create]
  foreach end [find_timing_paths -path_delay max -scenes $scenes -group_path_count 100000000 \
                 -endpoint_path_count 1 -slack_max $margin] {
    set nets {}
    foreach pin [[$end path] pins] {
      set name [get_full_name $pin]
      if {[string first / $name] < 0} continue
      set inst [[ord::get_db_block] findInst [file dirname $name]]
      if {$inst eq "NULL"} continue
      set iterm [$inst findITerm [file tail $name]]
      if {$iterm eq "NULL" || ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      lappend nets [[$iterm getNet] getName]
    }
    dict set coupled [get_full_name [$end pin]] $nets
  }
  crosstalk_aim 0
  extract_parasitics -ext_model_file $rcx_rules -for_timing
  set victims [dict create]
  set ends 0
  set block [ord::get_db_block]
  dict for {endpoint nets} $coupled {
    set pin [get_pins -quiet $endpoint]
    if {![llength $pin]} { set pin [get_ports $endpoint] }
    set plain [find_timing_paths -path_delay max -scenes $scenes -to $pin -group_path_count 1]
    if {![llength $plain] || [tcl::mathfunc::min {*}[lmap end $plain { expr {[$end slack] * 1e12} }]] < $margin} continue
    incr ends
    foreach name $nets {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
      dict set victims $name 1
    }
  }
  crosstalk_aim 1
  extract_parasitics -ext_model_file $rcx_rules -for_timing -pairs
  puts "setup victims: $ends endpoints under $margin ps at SS with coupling alone, [dict size $victims] data nets"
  return [dict keys $victims]
}
