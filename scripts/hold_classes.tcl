# Hold buffers by class

source [file dirname [info script]]/timing_setup.tcl
source [file dirname [info script]]/../flow/clock_regions.tcl

check_timing_inputs hold_classes
set corner FF
if {[info exists ::env(TIMING_CORNER)]} {
  set corner $::env(TIMING_CORNER)
}
set buffer_pattern {^hold[0-9]+$}
if {[info exists ::env(HOLD_BUFFER_REGEXP)]} {
  set buffer_pattern $::env(HOLD_BUFFER_REGEXP)
}
read_timed_block hold_classes $corner
set block [ord::get_db_block]

# Find the clock gate above a register
# The walk climbs buffers and inverters of the tree, and stops at a gate or at the root.
proc clock_group {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm clk]
  }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return none
  }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return root:[$net getName]
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    set next {}
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set next [$input getNet]
      }
    }
    if {$next eq ""} {
      return root:[$net getName]
    }
    set net $next
  }
  return deep
}

# Find the source of a net through buffers and inverters
proc net_source {net} {
  for {set depth 0} {$depth < 256} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return [list none ""]
    }
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return [list cell $driver]
    }
    set next {}
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set next [$input getNet]
      }
    }
    if {$next eq ""} {
      return [list none ""]
    }
    set net $next
  }
  return [list none ""]
}

# Find the instance of a timing pin, or nothing for a port
proc pin_instance {pin} {
  set term [sta::sta_to_db_pin $pin]
  if {$term eq "NULL" || [catch {$term getInst} inst]} {
    return ""
  }
  return $inst
}

# Class an endpoint
# The result is the class, with the launch and capture registers for the classes between groups.
proc endpoint_class {end} {
  set inst [pin_instance $end]
  if {$inst eq ""} {
    return ports
  }
  set iterm [sta::sta_to_db_pin $end]
  set pin [[$iterm getMTerm] getName]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return sram_inputs
  }
  if {$pin eq "SI"} {
    lassign [net_source [[$inst findITerm SI] getNet]] kind source
    if {$kind eq "port"} {
      return scan_ports
    }
    if {$kind eq "cell" && [clock_group $source] ne [clock_group $inst]} {
      return [list scan_between_groups $source $inst]
    }
    return scan_within_group
  }
  if {$pin eq "SE"} {
    return scan_enable
  }
  set paths [find_timing_paths -to $end -path_delay min -group_path_count 1]
  if {[llength $paths] == 0} {
    return other
  }
  set start [get_property [lindex $paths 0] startpoint]
  set start_inst [pin_instance $start]
  if {$start_inst eq ""} {
    return ports
  }
  if {[[$start_inst getMaster] isBlock]} {
    return sram_outputs
  }
  if {[clock_group $start_inst] ne [clock_group $inst]} {
    return [list between_clock_gates $start_inst $inst]
  }
  return other
}

# Name a register's clock group and region
# An ungated register takes the region of its own name. A spare flop, which no row of the table
# matches, prints as spare, and any other unmatched name (the cfg_clk registers) as unmapped.
proc group_and_region {inst} {
  set group [clock_group $inst]
  if {[string match root:* $group] || $group in {none deep}} {
    set region [clock_region_of [$inst getName]]
    set owner [$inst getName]
    if {$group eq "root:clk"} {
      set group root
    }
  } else {
    set region [clock_region_of $group]
    set owner $group
  }
  if {$region eq ""} {
    set region [expr {[string match spare_* $owner] ? "spare" : "unmapped"}]
  }
  regsub {\.u_cell$} [string map {\\ {}} $group] {} group
  return [list $group $region]
}

# Sort each hold buffer by the endpoint that it serves
# A chain of hold buffers is counted once for each buffer in it, under the endpoint at its end.
set counts [dict create]
set endpoints [dict create]
set classed_endpoints [dict create]
set group_pairs [dict create]
set region_pairs [dict create]
set paired_classes {between_clock_gates scan_between_groups}
foreach class $paired_classes {
  dict set group_pairs $class [dict create]
  dict set region_pairs $class [dict create]
}
set buffers 0
foreach inst [$block getInsts] {
  if {![regexp $buffer_pattern [$inst getName]]} continue
  incr buffers
  set output {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getInst]/[[$iterm getMTerm] getName]
    }
  }
  set ends [get_fanout -from [get_pins [$inst getName]/[lindex [split $output /] end]] -endpoints_only -flat -trace_arcs all]
  set end_name ""
  foreach end $ends {
    set end_name [get_full_name $end]
    set end_pin $end
    break
  }
  if {$end_name eq ""} {
    dict incr counts unreached
    continue
  }
  if {![dict exists $classed_endpoints $end_name]} {
    lassign [endpoint_class $end_pin] class launch capture
    set pair {}
    if {$class in $paired_classes} {
      lassign [group_and_region $launch] launch_group launch_region
      lassign [group_and_region $capture] capture_group capture_region
      set pair [list "$launch_group -> $capture_group" "$launch_region -> $capture_region"]
    }
    dict set classed_endpoints $end_name [list $class $pair]
  }
  lassign [dict get $classed_endpoints $end_name] class pair
  dict incr counts $class
  dict set endpoints $class $end_name 1
  if {$pair ne ""} {
    lassign $pair group_pair region_pair
    dict update group_pairs $class pairs {dict incr pairs $group_pair}
    dict update region_pairs $class pairs {dict incr pairs $region_pair}
  }
}

# Report
puts [format "hold_classes: %d hold buffers at %s" $buffers $corner]
puts [format "%-22s %8s %10s" class buffers endpoints]
foreach class {between_clock_gates sram_inputs sram_outputs scan_between_groups scan_within_group scan_ports scan_enable ports other unreached} {
  set count [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]
  set ends [expr {[dict exists $endpoints $class] ? [dict size [dict get $endpoints $class]] : 0}]
  puts [format "%-22s %8d %10d" $class $count $ends]
}
if {$buffers == 0} {
  puts "hold_classes: no hold buffer matches $buffer_pattern"
}

# Print the pairs of a class by count, largest first
proc print_pairs {title pairs} {
  set total 0
  set width 20
  dict for {pair count} $pairs {
    incr total $count
    set width [expr {max($width, [string length $pair])}]
  }
  puts ""
  puts "hold_classes: $title, $total buffers"
  puts [format "%-*s %8s" $width "launch -> capture" buffers]
  set sorted [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $pairs]]
  foreach {pair count} $sorted {
    puts [format "%-*s %8d" $width $pair $count]
  }
}

# Report the pairs of the classes between groups
foreach class $paired_classes {
  print_pairs "pairs of $class" [dict get $group_pairs $class]
  print_pairs "region pairs of $class" [dict get $region_pairs $class]
}
