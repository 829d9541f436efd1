# Floorplan and scan check

source [file dirname [info script]]/../flow/settings.tcl

set placed_def $layout_dir/3_place.def
set floorplan_def $layout_dir/1_floorplan.def
if {[info exists ::env(CHECK_PLACED_DEF)]} {
  set placed_def $::env(CHECK_PLACED_DEF)
}
if {[info exists ::env(CHECK_FLOORPLAN_DEF)]} {
  set floorplan_def $::env(CHECK_FLOORPLAN_DEF)
}
set limits_file $repository_dir/signoff/dgr.limits.toml
if {[info exists ::env(CHECK_LIMITS)]} {
  set limits_file [file normalize $::env(CHECK_LIMITS)]
}
set tolerance 0.01

set failures 0
proc result {name ok message} {
  if {$ok} {
    puts "PASS $name: $message"
  } else {
    puts "FAIL $name: $message"
    incr ::failures
  }
}

# Read the placed block
puts "check: reading $placed_def"
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $placed_def
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set row_height 0.0
foreach library [$db getLibs] {
  set site [$library findSite $site_name]
  if {$site ne "NULL"} {
    set row_height [um [$site getHeight]]
  }
}
set core_middle [um [expr {([$core xMin] + [$core xMax]) / 2}]]

# Utilization at the floorplan
# Taps are left out, as they are of the target.
puts "check: utilization of $floorplan_def"
set channel [open $floorplan_def]
set in_components 0
set used_area 0.0
while {[gets $channel line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "unknown cell $master_name in $floorplan_def"
    }
    if {$master_name ne $tap_master} {
      set used_area [expr {$used_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
}
close $channel
set utilization [expr {$used_area / $core_area}]
result utilization [expr {abs($utilization - $core_utilization) <= $tolerance}] \
  [format "%.2f %% at the floorplan, target %.0f +- %.0f %%" [expr {100 * $utilization}] \
    [expr {100 * $core_utilization}] [expr {100 * $tolerance}]]
set aspect [expr {double([$core dx]) / [$core dy]}]
lassign $frozen_core_size frozen_width frozen_height
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
set die_goal ""
if {[file exists $limits_file]} {
  set channel [open $limits_file]
  regexp {figure\s*=\s*"die_area_um2"\s*\n\s*max\s*=\s*([0-9.]+)} [read $channel] -> die_goal
  close $channel
}
if {$die_goal eq ""} {
  result outline 0 "no die_area_um2 goal in $limits_file"
} else {
  set ok [expr {abs($aspect - $core_aspect) <= 0.02 && abs([um [$core dx]] - $frozen_width) < 0.001 \
    && abs([um [$core dy]] - $frozen_height) < 0.001 && $die_area <= $die_goal}]
  result outline $ok [format "core %.3f x %.3f um (planned %.3f x %.3f), aspect %.3f, die %.1f um2 (goal %s)" \
    [um [$core dx]] [um [$core dy]] $frozen_width $frozen_height $aspect $die_area $die_goal]
}

# Find the SRAMs
set banks [dict create]
set kernel {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  if {[regexp {(?:bank_|bank\\?\[)([0-7])\M} [$inst getName] -> index]} {
    dict set banks $index $inst
  } elseif {[string match *u_kernel* [$inst getName]]} {
    lappend kernel $inst
  }
}
result macros [expr {[dict size $banks] == 8 && [llength $kernel] == 1 && [llength $macros] == 9}] \
  "[dict size $banks] bank SRAMs, [llength $kernel] kernel SRAM, [llength $macros] macros"

# Macro orientations
# The rows allow no turned macro, so R90 and R270 and their mirrors are illegal.
set turned {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend turned "[$inst getName] [$inst getOrient]"
  }
}
result macro_orientation [expr {[llength $turned] == 0 && [llength $macros] > 0}] \
  [expr {[llength $turned] ? "turned: [join $turned {, }]" : "every macro in R0, MX, MY or R180"}]

# Bank array
# Even columns are mirrored about y, so each pair turns its pins to the channel.
if {[dict size $banks] == 8} {
  set problems {}
  foreach index [lsort [dict keys $banks]] {
    set box [[dict get $banks $index] getBBox]
    set orientation [[dict get $banks $index] getOrient]
    set wanted [expr {$index % 2 == 0 ? "MY" : "R0"}]
    if {$orientation ne $wanted} {
      lappend problems "bank $index is $orientation, not $wanted"
    }
    if {[um [$box xMin]] >= $core_middle} {
      lappend problems "bank $index does not start in the west half"
    }
    if {$index < 4} {
      set below [[dict get $banks [expr {$index + 4}]] getBBox]
      if {[$below xMin] != [$box xMin] || [$below yMax] > [$box yMin]} {
        lappend problems "bank $index does not stand above bank [expr {$index + 4}]"
      }
    }
  }
  foreach {west east} {0 1 2 3 4 5 6 7} {
    set gap [um [expr {[[[dict get $banks $east] getBBox] xMin] - [[[dict get $banks $west] getBBox] xMax]}]]
    if {abs($gap - $bank_channel_width) > 1.0} {
      lappend problems [format "channel between banks %d and %d is %.2f um" $west $east $gap]
    }
  }
  if {[[[dict get $banks 0] getBBox] xMin] != [$core xMin]} {
    lappend problems "bank 0 is not at the west core edge"
  }
  if {[info exists bank_array_bottom_rows]} {
    set bottom [um [expr {[[[dict get $banks 4] getBBox] yMin] - [$core yMin]}]]
    # The macro placer aligns the SRAM's pins to their tracks, which may move it by part of a row.
    if {abs($bottom - $bank_array_bottom_rows * $row_height) > $row_height / 2} {
      lappend problems [format "the lower bank row stands %.3f um above the core edge, not %d rows" $bottom \
        $bank_array_bottom_rows]
    }
  }
  result bank_array [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join $problems {; }] : "2 x 4 in the west half, pairs facing their channels"}]
}

# Kernel SRAM
if {[llength $kernel] == 1} {
  set box [$kernel getBBox]
  # It stands on the site grid, so it may end up to one site short of the edge.
  set edge_gap [um [expr {[$core xMax] - [$box xMax]}]]
  set ok [expr {[$kernel getOrient] eq "R0" && $edge_gap >= 0 && $edge_gap < 0.06}]
  result kernel_sram $ok [format "%s at x %.2f to %.2f, core edge %.2f, pins facing %s" \
    [$kernel getOrient] [um [$box xMin]] [um [$box xMax]] [um [$core xMax]] \
    [expr {[$kernel getOrient] eq "R0" ? "west" : "not west"}]]
}

# Halos and channel mouths
set hard {}
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  } else {
    lappend hard [$blockage getBBox]
  }
}
set bare {}
foreach inst $macros {
  set box [$inst getBBox]
  set covered 0
  foreach blockage $hard {
    set halo [expr {round($macro_halo * $dbu)}]
    if {[$blockage xMin] <= max([$box xMin] - $halo, [$core xMin]) \
        && [$blockage xMax] >= min([$box xMax] + $halo, [$core xMax]) \
        && [$blockage yMin] <= max([$box yMin] - $halo, [$core yMin]) \
        && [$blockage yMax] >= min([$box yMax] + $halo, [$core yMax])} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend bare [$inst getName]
  }
}
result halos [expr {[llength $bare] == 0 && [llength $macros] > 0}] \
  [expr {[llength $bare] ? "no halo around [join $bare {, }]" : "$macro_halo um around every macro"}]
result channel_mouths [expr {$soft >= 4}] "$soft soft blockages, one at each end of both channels"

# Cells clear of the halos
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cell xMax] > [$box xMin] - $macro_halo * $dbu && [$cell xMin] < [$box xMax] + $macro_halo * $dbu
        && [$cell yMax] > [$box yMin] - $macro_halo * $dbu && [$cell yMin] < [$box yMax] + $macro_halo * $dbu} {
      incr intruders
    }
  }
}
result keep_outs [expr {$intruders == 0}] "$intruders cells inside a macro halo"

# Pins
proc pin_place {bterm} {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return {}
}
proc edge_of {place} {
  lassign $place layer x0 y0 x1 y1
  set die $::die
  if {$x0 <= [$die xMin]} { return left }
  if {$x1 >= [$die xMax]} { return right }
  if {$y0 <= [$die yMin]} { return bottom }
  if {$y1 >= [$die yMax]} { return top }
  return inside
}
set array_bottom [$core yMax]
set array_top [$core yMin]
dict for {index inst} $banks {
  set array_bottom [expr {min($array_bottom, [[$inst getBBox] yMin])}]
  set array_top [expr {max($array_top, [[$inst getBBox] yMax])}]
}
set problems {}
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
          lappend problems "supply pin $name on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  incr counted
  set place [pin_place $bterm]
  if {$place eq ""} {
    lappend problems "$name is not placed"
    continue
  }
  lassign $place layer x0 y0 x1 y1
  set edge [edge_of $place]
  set middle [expr {($x0 + $x1) / 2.0}]
  set height [expr {($y0 + $y1) / 2.0}]
  if {[string match ld_* $name]} {
    set ok [expr {$edge eq "left" && $layer eq "M6" && $height >= $array_bottom && $height <= $array_top}]
    set wanted "west edge on M6 beside the banks"
  } elseif {[string match req_* $name]} {
    set ok [expr {$edge eq "top" && [um $middle] < $core_middle}]
    set wanted "west half of the north edge"
  } elseif {[string match res_* $name]} {
    set ok [expr {$edge eq "top" && [um $middle] > $core_middle}]
    set wanted "east half of the north edge"
  } elseif {[regexp {^(reg_|scan_|clk$|cfg_clk$|rst_n$|cfg_rst_n$)} $name]} {
    set ok [expr {$edge eq "bottom"}]
    set wanted "south edge"
  } else {
    set ok 0
    set wanted "a planned edge"
  }
  if {!$ok} {
    lappend problems "$name is on the $edge edge on $layer, not on the $wanted"
  }
}
result pins [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? "[llength $problems] misplaced, such as [lindex $problems 0]" \
    : "$counted signal pins on their edges and layers, supply pins on $supply_pin_layer"}]

# Routing layers
set limit_layer ""
if {[file exists $limits_file]} {
  set channel [open $limits_file]
  regexp {top_layer\s*=\s*"(\w+)"} [read $channel] -> limit_layer
  close $channel
}
set top_signal [lindex [split $signal_layers -] end]
set top_clock [lindex [split $clock_layers -] end]
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] in $supply_layers} {
        incr high_wires
      }
    }
  }
}
result routing_layers [expr {$top_signal eq "M7" && $top_clock eq "M7" && $limit_layer eq "M7" && $high_wires == 0}] \
  "signals $signal_layers, clocks $clock_layers, limit top layer $limit_layer, $high_wires signal wires on [join $supply_layers { and }]"

# Scan chains
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list cell [$iterm getInst]]
    }
  }
  return {none {}}
}
proc clock_port {inst} {
  set iterm [$inst findITerm CLK]
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
      return $driver
    }
    if {$kind ne "cell"} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set iterm [$driver findITerm CLK]
      continue
    }
    set inputs {}
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set iterm [lindex $inputs 0]
  }
}
# Nets reached from a net through buffers and inverters
proc buffered_nets {net} {
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  return $nets
}

set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops $inst 0
  }
}
set plain_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    incr plain_flops
  }
}
set problems {}
set chain_count 0
set on_chains 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    continue
  }
  incr chain_count
  set net [$bterm getNet]
  set length 0
  set clocks {}
  set ended 0
  while {$net ne "NULL" && !$ended} {
    set next {}
    set reachable [buffered_nets $net]
    foreach load $reachable {
      foreach iterm [$load getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend next [$iterm getInst]
        }
      }
    }
    if {[llength $next] > 1} {
      lappend problems "chain $index forks after $length flops"
      break
    }
    if {[llength $next] == 1} {
      set inst [lindex $next 0]
      if {![dict exists $scan_flops $inst] || [dict get $scan_flops $inst]} {
        lappend problems "chain $index loops at [$inst getName]"
        break
      }
      dict set scan_flops $inst 1
      incr length
      set clock [clock_port $inst]
      if {$clock ni $clocks} {
        lappend clocks $clock
      }
      set net [[$inst findITerm QN] getNet]
      continue
    }
    # Follow the output buffer to the port
    set ended 1
    set reached 0
    foreach load $reachable {
      foreach port [$load getBTerms] {
        if {[$port getName] eq "scan_out\[$index\]"} {
          set reached 1
        }
      }
    }
    if {!$reached} {
      lappend problems "chain $index does not end at scan_out\[$index\]"
    }
  }
  set wanted [expr {$index == 7 ? "cfg_clk" : "clk"}]
  if {$clocks ne [list $wanted]} {
    lappend problems "chain $index is on clocks {$clocks}, not $wanted"
  }
  incr on_chains $length
  puts "check: chain $index has $length flops on $clocks"
}
set off_chains [expr {[dict size $scan_flops] - $on_chains}]
if {$off_chains > 0} {
  lappend problems "$off_chains scan flops on no chain"
}
if {$plain_flops > 0} {
  lappend problems "$plain_flops flops without scan"
}
if {$chain_count != 8} {
  lappend problems "$chain_count scan inputs, not 8"
}
result scan_chains [expr {[llength $problems] == 0 && [dict size $scan_flops] > 0}] \
  [expr {[llength $problems] ? [join $problems {; }] \
    : "$chain_count chains hold all [dict size $scan_flops] scan flops, one clock each"}]

# Placed utilization, for the record
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "check: placed utilization %.2f %% with taps and repair buffers" \
  [expr {100 * $placed_area / $core_area}]]

if {$failures > 0} {
  puts "check: $failures checks failed"
  exit 1
}
puts "check: all passed"
