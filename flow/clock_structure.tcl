# Clock structure of the clk tree

source [file dirname [info script]]/clock_regions.tcl

set clock_trunk_prefix clk_trunk_
set clock_region_net_prefix clk_region_

# Largest spread of the regions' mean register arrivals at a corner, in ps
set clock_arrival_tolerance 10.0

# Region of a register or clock gate
# Spare flops match no row of the table. Each takes the region of the nearest register along its
# scan chain that has one, since the chains are stitched region by region, else that of the nearest
# register by place.
proc sink_region {inst} {
  set region [clock_region_of [$inst getName]]
  if {$region ne "" || ![string match spare_* [$inst getName]]} {
    return $region
  }
  foreach direction {back forward} {
    set region [chain_region $inst $direction]
    if {$region ne ""} {
      return $region
    }
  }
  lassign [$inst getLocation] x y
  set best ""
  set best_distance ""
  foreach {name other_x other_y other_region} $::clock_region_points {
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $other_region
      set best_distance $distance
    }
  }
  return $best
}

# Region of the nearest register with one along a scan chain, or nothing
# The walk passes buffers, inverters and other spare flops.
proc chain_region {inst direction} {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm QN] eq "NULL"} {
    return ""
  }
  for {set step 0} {$step < 256} {incr step} {
    if {$direction eq "back"} {
      set net [[$inst findITerm SI] getNet]
      set next ""
      while {$net ne "NULL" && $next eq ""} {
        set driver [net_driver_inst $net]
        if {$driver eq ""} {
          return ""
        }
        if {[$driver findITerm SI] ne "NULL"} {
          set next $driver
        } else {
          set net [single_input_net $driver]
          if {$net eq ""} {
            return ""
          }
        }
      }
    } else {
      set next ""
      set pending [list [[$inst findITerm QN] getNet]]
      while {[llength $pending] && $next eq ""} {
        set pending [lassign $pending net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set load [$iterm getInst]
          if {[[$iterm getMTerm] getName] eq "SI"} {
            set next $load
          } elseif {[regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} {
            foreach output [$load getITerms] {
              if {[$output isOutputSignal]} {
                lappend pending [$output getNet]
              }
            }
          }
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    if {![string match spare_* [$next getName]]} {
      set gate [clock_gate_above $next]
      return [clock_region_of [expr {$gate eq "" ? [$next getName] : $gate}]]
    }
    set inst $next
  }
  return ""
}

# Collect the placed registers that the table places, for the spares' nearest match
proc collect_region_points {} {
  set ::clock_region_points {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm CLK] eq "NULL" || [string match spare_* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} continue
    set region [clock_region_of [$inst getName]]
    if {$region eq ""} {
      set region [clock_region_of [clock_gate_above $inst]]
    }
    if {$region eq ""} continue
    lassign [$inst getLocation] x y
    lappend ::clock_region_points [$inst getName] $x $y $region
  }
}

# Clock gate above a register, or nothing for an ungated one
proc clock_gate_above {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver_inst $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [single_input_net $driver]
    if {$net eq ""} {
      return ""
    }
  }
  return ""
}

# Driving instance of a net, or nothing for a port
proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Clock input net of a buffer, inverter or clock gate
proc single_input_net {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm CLK] getNet]
    return [expr {$net eq "NULL" ? "" : $net}]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![$iterm isClocked]} {
      return [$iterm getNet]
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# Trunk driver above a clock pin, or nothing
# The walk climbs buffers, inverters and clock gates up to the first trunk cell.
proc trunk_cell_above {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $net ne "" && $depth < 64} {incr depth} {
    set driver [net_driver_inst $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match $::clock_trunk_prefix* [$driver getName]]} {
      return [$driver getName]
    }
    set net [single_input_net $driver]
  }
  return ""
}

# Obstacles for trunk cells
# Macros with their halo blockages, the channel mouths' soft blockages and every fixed cell.
proc collect_trunk_obstacles {} {
  set block [ord::get_db_block]
  set ::trunk_obstacles {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend ::trunk_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set ::trunk_row_cells [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      lappend ::trunk_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } elseif {[$inst getPlacementStatus] in {FIXED FIRM LOCKED}} {
      dict lappend ::trunk_row_cells [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
}

# Test a cell footprint against the obstacles
proc trunk_footprint_free {x_min y_min x_max y_max} {
  foreach box $::trunk_obstacles {
    lassign $box left bottom right top
    if {$x_min < $right && $x_max > $left && $y_min < $top && $y_max > $bottom} {
      return 0
    }
  }
  if {[dict exists $::trunk_row_cells $y_min]} {
    foreach span [dict get $::trunk_row_cells $y_min] {
      lassign $span left right
      if {$x_min < $right && $x_max > $left} {
        return 0
      }
    }
  }
  return 1
}

# Nearest free site to a point for a master
# Each row is searched outwards from the site under the point, and the nearest free place of all
# rows stands.
proc nearest_free_site {x y master} {
  set width [$master getWidth]
  set best {}
  set best_distance ""
  foreach row [[ord::get_db_block] getRows] {
    lassign [$row getOrigin] row_x row_y
    set site_width [$row getSpacing]
    set sites [$row getSiteCount]
    set height [[$row getSite] getHeight]
    set row_distance [expr {abs($row_y + $height / 2 - $y)}]
    if {$best_distance ne "" && $row_distance >= $best_distance} continue
    set last [expr {$sites - int(ceil(double($width) / $site_width))}]
    if {$last < 0} continue
    set start [expr {int(round(double($x - $width / 2 - $row_x) / $site_width))}]
    set start [expr {max(0, min($last, $start))}]
    for {set step 0} {$step <= $sites} {incr step} {
      set found 0
      foreach site [list [expr {$start - $step}] [expr {$start + $step}]] {
        if {$site < 0 || $site > $last} continue
        set cell_x [expr {$row_x + $site * $site_width}]
        set distance [expr {abs($cell_x + $width / 2 - $x) + $row_distance}]
        if {$best_distance ne "" && $distance >= $best_distance} continue
        if {[trunk_footprint_free $cell_x $row_y [expr {$cell_x + $width}] [expr {$row_y + $height}]]} {
          set best [list $cell_x $row_y [$row getOrient]]
          set best_distance $distance
          set found 1
        }
      }
      if {$found || ($best_distance ne "" && $step * $site_width + $row_distance >= $best_distance)} break
      if {$start - $step < 0 && $start + $step > $last} break
    }
  }
  if {$best eq ""} {
    error "clock structure: no free site for [$master getName] near $x $y"
  }
  return $best
}

# Place a trunk cell at the free site nearest a point, fixed and kept from repair
proc place_trunk_cell {name master_name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  lassign [nearest_free_site $x $y $master] cell_x cell_y orient
  $inst setOrient $orient
  $inst setLocation $cell_x $cell_y
  $inst setPlacementStatus FIRM
  dict lappend ::trunk_row_cells $cell_y [list $cell_x [expr {$cell_x + [$master getWidth]}]]
  return $inst
}

# Keep the trunk's cells and nets from repair
proc keep_trunk {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match $::clock_trunk_prefix* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {[string match $::clock_trunk_prefix* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
}

# Make a clock net of the trunk
proc trunk_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Centre of an instance
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Mean of the early and late clock arrival at a pin, in ps, or nothing for another clock
proc clock_pin_arrival {pin scene clock} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

# Mean, earliest and latest arrival of clk at a list of register names
proc register_arrivals {names scene {stride 1}} {
  set arrivals {}
  for {set index 0} {$index < [llength $names]} {incr index $stride} {
    set arrival [clock_pin_arrival [lindex $names $index]/CLK $scene clk]
    if {$arrival eq ""} {
      error "clock structure: no arrival of clk at [lindex $names $index]/CLK in $scene"
    }
    lappend arrivals $arrival
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [list $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Registers of clk by region
# Every rising-edge register of clk that is no macro falls in a region by the table, through its
# clock gate where it has one.
proc clk_registers_by_region {} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} continue
    if {[$clock_pin getNet] eq "NULL"} continue
    set name [$inst getName]
    if {[clock_root_port $clock_pin] ne "clk"} continue
    set gate [clock_gate_above $inst]
    set region [expr {$gate eq "" ? [sink_region $inst] : [clock_region_of $gate]}]
    dict lappend found $region $name
  }
  return $found
}

# Clock port above a clock pin, or nothing
proc clock_root_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $net ne "" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver_inst $net]
    if {$driver eq ""} {
      return ""
    }
    set net [single_input_net $driver]
  }
  return ""
}

# Record the trunk as wired
proc trunk_record {} {
  set record {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $::clock_trunk_prefix* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    lappend record [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
  return [lsort -index 0 $record]
}

# Check the clock structure
# Fails where a trunk cell moved, was resized, added or lost since the record, where a register or
# SRAM clock gate hangs below another region's driver, or where a region's mean arrival lies more
# than the tolerance from another's at a scene. Returns the list of faults.
proc check_clock_structure {record tolerance scenes} {
  set block [ord::get_db_block]
  set faults {}

  # Compare the trunk with its record
  set now [trunk_record]
  set recorded [dict create]
  foreach entry $record {
    dict set recorded [lindex $entry 0] $entry
  }
  foreach entry $now {
    set name [lindex $entry 0]
    if {![dict exists $recorded $name]} {
      lappend faults "trunk cell $name was added after wiring"
    } elseif {[dict get $recorded $name] ne $entry} {
      lappend faults "trunk cell $name moved or resized after wiring: [dict get $recorded $name] now $entry"
    }
    dict unset recorded $name
  }
  foreach name [dict keys $recorded] {
    lappend faults "trunk cell $name was removed after wiring"
  }

  # Check every sink's driver
  set registers [clk_registers_by_region]
  set hung 0
  dict for {region names} $registers {
    if {$region eq ""} {
      lappend faults "[llength $names] clk registers match no region, first [lindex $names 0]"
      continue
    }
    foreach name $names {
      set driver [trunk_cell_above [[$block findInst $name] findITerm CLK]]
      incr hung
      if {$driver ne "${::clock_trunk_prefix}driver_$region"} {
        lappend faults "register $name of region $region hangs below [expr {$driver eq "" ? "no trunk driver" : $driver}]"
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set gate [net_driver_inst [[$inst findITerm clk] getNet]]
    set region [clock_region_of [$gate getName]]
    set driver [trunk_cell_above [$gate findITerm CLK]]
    if {$driver ne "${::clock_trunk_prefix}driver_$region"} {
      lappend faults "SRAM clock gate [$gate getName] of region $region hangs below [expr {$driver eq "" ? "no trunk driver" : $driver}]"
    }
  }

  # Compare the regions' mean arrivals
  foreach scene $scenes {
    set means {}
    dict for {region names} $registers {
      if {$region eq ""} continue
      lappend means $region [lindex [register_arrivals $names $scene] 0]
    }
    set values [dict values $means]
    set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    puts [format "clock structure check: %s region mean arrivals %s, spread %.1f ps against %.1f" \
      $scene [join [lmap {region mean} $means {format "%s %.1f" $region $mean}] ", "] $spread $tolerance]
    if {$spread > $tolerance} {
      lappend faults [format "region mean arrivals at %s spread %.1f ps, over %.1f" $scene $spread $tolerance]
    }
  }
  puts "clock structure check: $hung registers traced, [llength $now] trunk cells compared"
  return $faults
}

# Write and read the trunk record
proc write_trunk_record {file record} {
  set stream [open $file w]
  foreach entry $record {
    puts $stream $entry
  }
  close $stream
}

proc read_trunk_record {file} {
  set stream [open $file]
  set record {}
  foreach line [split [read $stream] \n] {
    if {[string trim $line] ne ""} {
      lappend record $line
    }
  }
  close $stream
  return $record
}
