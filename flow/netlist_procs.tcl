# ============================================================================
# netlist_procs.tcl : drivers, clock domains and synchronizer stages
# ============================================================================

proc signal_inputs {inst} {
  lmap iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { set iterm } else continue
  }
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Follows a net back through buffers, inverters and clock gates to a port,
# or to the first cell of any other kind.
proc trace_back {net {through_gates 1}} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver [net_driver $net]
    if {$driver eq ""} { return {} }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$through_gates && [string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs [signal_inputs $inst]
    if {[llength $inputs] == 1 && [regexp {^(BUF|INV|CKINV|CKBUF|HB)} $master]} {
      set net [[lindex $inputs 0] getNet]
      continue
    }
    return [list cell $inst]
  }
  return {}
}

proc clock_domain {inst} {
  global clock_of_net
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} { set pin [$inst findITerm clk] }
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { return "" }
  set net [$pin getNet]
  set name [$net getName]
  if {![info exists clock_of_net($name)]} {
    lassign [trace_back $net] kind root
    set clock_of_net($name) [expr {$kind eq "port" ? $root : ""}]
  }
  return $clock_of_net($name)
}

# Clocks of the registers and memories in the fan-in cone of a net
proc source_clocks {net} {
  global clocks_of_net
  if {$net eq "NULL"} { return {} }
  set name [$net getName]
  if {[info exists clocks_of_net($name)]} { return $clocks_of_net($name) }
  set clocks_of_net($name) {}
  set driver [net_driver $net]
  if {$driver eq ""} { return {} }
  set inst [$driver getInst]
  set clock [clock_domain $inst]
  if {$clock ne ""} {
    set clocks [list $clock]
  } else {
    set clocks {}
    foreach input [signal_inputs $inst] {
      lappend clocks {*}[source_clocks [$input getNet]]
    }
    set clocks [lsort -unique $clocks]
  }
  set clocks_of_net($name) $clocks
  return $clocks
}

# A synchronizer's first stage, or any register that samples another clock,
# takes data from another clock's registers or straight from an asynchronous
# input.
proc first_stage {flop} {
  global async_inputs
  set net [[$flop findITerm D] getNet]
  lassign [trace_back $net 0] kind source
  if {$kind eq "port" && $source in $async_inputs} { return 1 }
  set own [clock_domain $flop]
  foreach clock [source_clocks $net] {
    if {$clock ne $own} { return 1 }
  }
  return 0
}
