# Net classes by the units at their ends

# Name the unit of an instance
proc unit_name {name} {
  foreach {pattern unit} {
    {^u_engine\.g_bank\\?\[}       bank
    {^u_engine\.u_crossbar\.}      crossbar
    {^u_engine\.g_lane\\?\[}       lane
    {^u_engine\.u_weight\.}        weight
    {^u_engine\.u_kernel\.}        kernel
    {^u_engine\.u_result\.}        result
    {^u_engine\.}                  engine
    {^(ld_|u_load_control\.)}      load
    {^(req_|u_request_queue\.)}    request
    {^u_point_generator\.}         request
    {^u_scheduler\.}               scheduler
    {^(reg_|u_register_unit\.)}    register
    {^(res_)}                      result
    {^spare_}                      spare
  } {
    if {[regexp $pattern $name]} {
      return $unit
    }
  }
  return other
}

# Find the units at the ends of a net
# The walk goes through gates to the registers, SRAMs and ports that the net connects, since
# synthesis numbers the gates and only these keep a unit's name.
proc end_units {net direction} {
  set units [dict create]
  set nets [list $net]
  set seen [dict create $net 1]
  set steps 0
  while {[llength $nets] > 0 && $steps < 400} {
    set next {}
    foreach current $nets {
      incr steps
      foreach bterm [$current getBTerms] {
        dict set units [unit_name [$bterm getName]] 1
      }
      foreach iterm [$current getITerms] {
        set wanted [expr {$direction eq "sinks" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
        if {!$wanted} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"} {
          dict set units [unit_name [$inst getName]] 1
          continue
        }
        foreach other [$inst getITerms] {
          set follow [expr {$direction eq "sinks" ? [$other isOutputSignal] : [$other isInputSignal]}]
          if {!$follow || [$other isSpecial]} continue
          set other_net [$other getNet]
          if {$other_net eq "NULL" || [dict exists $seen $other_net]} continue
          dict set seen $other_net 1
          lappend next $other_net
        }
      }
    }
    set nets $next
  }
  return [dict keys $units]
}

# Sort a net into its class
proc net_class {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return clock
  }
  # A net whose every sink is a scan input or scan enable carries scan only.
  set scan_sinks 0
  set other_sinks 0
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "CLOCK"} {
      return clock
    }
    if {![$iterm isInputSignal]} continue
    if {[$mterm getName] in {SI SE}} {
      incr scan_sinks
    } else {
      incr other_sinks
    }
  }
  if {$scan_sinks > 0 && $other_sinks == 0} {
    return scan
  }
  if {[string match spare_* [$net getName]]} {
    return "spare ties"
  }
  set sources [end_units $net drivers]
  set sinks [end_units $net sinks]
  if {"load" in $sources} {
    return "load stream"
  }
  if {"bank" in $sources && "crossbar" in $sinks} {
    return "bank read buses"
  }
  if {"crossbar" in $sources && "lane" in $sinks} {
    return "crossbar to lanes"
  }
  if {"crossbar" in $sinks} {
    return "crossbar selects"
  }
  if {"bank" in $sources && "bank" in $sinks} {
    return "bank units"
  }
  if {"bank" in $sinks} {
    return "bank addresses"
  }
  if {"weight" in $sources && "lane" in $sinks} {
    return "weight broadcast"
  }
  if {"lane" in $sinks || "weight" in $sinks} {
    return lanes
  }
  if {"scheduler" in $sources || "request" in $sources} {
    return "requests and scheduler"
  }
  return other
}

