# Scan chain stitching

source [file dirname [info script]]/clock_regions.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set clock_chains {clk {0 1 2 3 4 5 6} cfg_clk {7}}
set region_clock clk
set asynchronous_ports {rst_n cfg_rst_n}
set leaf_fanout 24
set branch_fanout 12

# Find a net's driving cell or port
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

# Single input of a buffer, inverter or clock gate
proc pass_through_input {inst} {
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} {
    return [$inst findITerm CLK]
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  return NULL
}

# Trace a pin back to its port or flop
proc trace_source {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {none {}}
    }
    set driver [net_driver $net]
    if {[lindex $driver 0] ne "cell"} {
      return $driver
    }
    set inst [lindex $driver 1]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return [list flop $inst]
    }
    set iterm [pass_through_input $inst]
    if {$iterm eq "NULL"} {
      return [list cell $inst]
    }
  }
}

# Order points along vertical strips
# Strips alternate upwards and downwards, so an even count ends at the south edge.
proc serpentine_order {points strips} {
  set by_x [lsort -real -index 1 $points]
  set count [llength $by_x]
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {$strip * $count / $strips}]
    set last [expr {($strip + 1) * $count / $strips - 1}]
    set direction [expr {$strip % 2 == 0 ? "-increasing" : "-decreasing"}]
    foreach point [lsort -real $direction -index 2 [lrange $by_x $first $last]] {
      lappend order [lindex $point 0]
    }
  }
  return $order
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the clock net that a gate or port drives to a flop
# Buffers and inverters are passed, so the net is the one below the clock gate,
# or that of the clock port for an ungated flop.
proc clock_group {inst} {
  set iterm [$inst findITerm CLK]
  while {1} {
    set net [$iterm getNet]
    set driver [net_driver $net]
    if {[lindex $driver 0] ne "cell"
        || ![regexp {^(BUF|INV)} [[[lindex $driver 1] getMaster] getName]]} {
      return $net
    }
    set iterm [pass_through_input [lindex $driver 1]]
  }
}

# Measure a path from a point through flops, in database units
proc path_length {start order} {
  lassign $start x y
  set length 0
  foreach inst $order {
    lassign [dict get $::position $inst] next_x next_y
    set length [expr {$length + abs($next_x - $x) + abs($next_y - $y)}]
    set x $next_x
    set y $next_y
  }
  return $length
}

# Shorten a run by reversing stretches of it
# Only stretches of up to 30 flops are tried, which keeps the search short.
proc shorten_run {run} {
  set points [lmap inst $run {dict get $::position $inst}]
  set count [llength $run]
  set improved 1
  while {$improved} {
    set improved 0
    for {set i 0} {$i < $count - 2} {incr i} {
      lassign [lindex $points $i] ax ay
      lassign [lindex $points $i+1] bx by
      for {set j [expr {$i + 2}]} {$j < min($count, $i + 30)} {incr j} {
        lassign [lindex $points $j] cx cy
        set old [expr {abs($bx - $ax) + abs($by - $ay)}]
        set new [expr {abs($cx - $ax) + abs($cy - $ay)}]
        if {$j + 1 < $count} {
          lassign [lindex $points $j+1] dx dy
          set old [expr {$old + abs($dx - $cx) + abs($dy - $cy)}]
          set new [expr {$new + abs($dx - $bx) + abs($dy - $by)}]
        }
        if {$new < $old} {
          set run [lreplace $run $i+1 $j {*}[lreverse [lrange $run $i+1 $j]]]
          set points [lreplace $points $i+1 $j {*}[lreverse [lrange $points $i+1 $j]]]
          lassign [lindex $points $i+1] bx by
          set improved 1
        }
      }
    }
  }
  return $run
}

# Put each clock group's flops in a serpentine of their own
# With search set, every count of strips up to 60 in either direction is tried, and the
# shortest serpentine is kept and shortened further.
proc group_runs {points {search 0}} {
  set units [$::block getDbUnitsPerMicron]
  set groups [dict create]
  foreach point $points {
    dict lappend groups [dict get $::group_of [lindex $point 0]] $point
  }
  set runs {}
  dict for {name members} $groups {
    set xs [lsort -real [lmap point $members {lindex $point 1}]]
    set ys [lsort -real [lmap point $members {lindex $point 2}]]
    set width [expr {max(1.0, double([lindex $xs end] - [lindex $xs 0]) / $units)}]
    set height [expr {max(1.0, double([lindex $ys end] - [lindex $ys 0]) / $units)}]
    # Balance the strips' climb against the steps across them
    set strips [expr {max(1, min([llength $members], round(sqrt([llength $members] * $width / (3.0 * $height)))))}]
    set run [serpentine_order $members $strips]
    if {$search} {
      set best_length [path_length [dict get $::position [lindex $run 0]] $run]
      set turned [lmap point $members {list [lindex $point 0] [lindex $point 2] [lindex $point 1]}]
      for {set count 1} {$count <= min([llength $members], 60)} {incr count} {
        foreach candidate [list [serpentine_order $members $count] [serpentine_order $turned $count]] {
          set length [path_length [dict get $::position [lindex $candidate 0]] $candidate]
          if {$length < $best_length} {
            set best_length $length
            set run $candidate
          }
        }
      }
      set run [shorten_run $run]
    }
    lappend runs $run
  }
  return $runs
}

# Join the groups' runs nearest first
# Only the joins cross between branches of the tree. A skew there is what makes a
# short scan path need hold buffers.
proc group_order {runs start} {
  set order {}
  lassign $start x y
  while {[llength $runs]} {
    set best 0
    set best_distance {}
    set best_reversed 0
    for {set i 0} {$i < [llength $runs]} {incr i} {
      set run [lindex $runs $i]
      foreach reversed {0 1} end [list [lindex $run 0] [lindex $run end]] {
        lassign [dict get $::position $end] end_x end_y
        set distance [expr {abs($end_x - $x) + abs($end_y - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $i
          set best_distance $distance
          set best_reversed $reversed
        }
      }
    }
    set run [lindex $runs $best]
    if {$best_reversed} {
      set run [lreverse $run]
    }
    lappend order {*}$run
    set runs [lreplace $runs $best $best]
    lassign [dict get $::position [lindex $run end]] x y
  }
  return $order
}

# List every order of some items
proc permutations {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set result {}
  foreach item $items {
    foreach rest [permutations [lsearch -all -inline -exact -not $items $item]] {
      lappend result [concat [list $item] $rest]
    }
  }
  return $result
}

# Sort flops by clock
set flops_by_clock [dict create]
set region_of [dict create]
set first_stages [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [trace_source [$inst findITerm CLK]]
  if {[lindex $source 0] ne "port" || ![dict exists $clock_chains [lindex $source 1]]} {
    error "[$inst getName] has no clock port of a chain ($source)"
  }
  dict lappend flops_by_clock [lindex $source 1] $inst
  set group [clock_group $inst]
  dict set group_of $inst [$group getName]
  dict set position $inst [center $inst]

  # Find the region by the gate's name, or by the flop's own where it is ungated
  if {[lindex $source 1] ne $region_clock} {
    continue
  }
  lassign [net_driver $group] kind driver
  set region [clock_region_of [expr {$kind eq "cell" ? [$driver getName] : [$inst getName]}]]
  if {$region ne ""} {
    dict set region_of $inst $region
  } elseif {![string match spare_* [$inst getName]]} {
    error "[$inst getName] is in no clock region"
  }
}
puts "found [llength [lsort -unique [dict values $group_of]]] clock groups"

# Give each spare flop the region of the nearest flop that has one
set placed_in_regions [dict keys $region_of]
foreach inst [dict get $flops_by_clock $region_clock] {
  if {[dict exists $region_of $inst]} {
    continue
  }
  lassign [dict get $position $inst] x y
  set best_distance {}
  foreach other $placed_in_regions {
    lassign [dict get $position $other] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best_distance $distance
      set nearest $other
    }
  }
  dict set region_of $inst [dict get $region_of $nearest]
}

# Mark synchroniser first stages
dict for {clock flops} $flops_by_clock {
  foreach inst $flops {
    dict set clock_of $inst $clock
  }
}
dict for {clock flops} $flops_by_clock {
  foreach inst $flops {
    set source [trace_source [$inst findITerm D]]
    if {([lindex $source 0] eq "port" && [lindex $source 1] in $asynchronous_ports)
        || ([lindex $source 0] eq "flop" && [dict get $clock_of [lindex $source 1]] ne $clock)} {
      dict set first_stages $inst 1
    }
  }
}
puts "found [dict size $first_stages] synchroniser first stages"

# Build chains
set units [$block getDbUnitsPerMicron]
set chains [dict create]
dict for {clock indices} $clock_chains {
  if {![dict exists $flops_by_clock $clock]} {
    error "no flops on clock $clock"
  }
  set flops [dict get $flops_by_clock $clock]

  # Give the west part to the chain whose input pin is furthest west
  set pins {}
  foreach index $indices {
    set box [[$block findBTerm "scan_in\[$index\]"] getBBox]
    lappend pins [list $index [$box xMin] [$box yMin]]
  }
  set pins [lsort -real -index 1 $pins]
  set indices [lmap pin $pins {lindex $pin 0}]

  set points {}
  foreach inst $flops {
    lappend points [concat [list $inst] [dict get $position $inst]]
  }
  set count [llength $points]
  set chain_count [llength $indices]
  set parts {}
  if {$clock eq $region_clock} {
    # Order the flops region by region, and group by group within a region
    # Every order of the regions is tried from the west input pin and the shortest is kept, so
    # that the joins between regions stay short whichever way the fields lie.
    set members_of [dict create]
    foreach point $points {
      dict lappend members_of [dict get $region_of [lindex $point 0]] $point
    }
    set runs_of [dict create]
    dict for {region members} $members_of {
      dict set runs_of $region [group_runs $members 1]
    }
    set best_length {}
    foreach regions [permutations [dict keys $members_of]] {
      set start [lrange [lindex $pins 0] 1 2]
      set order {}
      set length 0
      foreach region $regions {
        set run [group_order [dict get $runs_of $region] $start]
        set length [expr {$length + [path_length $start $run]}]
        lappend order {*}$run
        set start [dict get $position [lindex $run end]]
      }
      if {$best_length eq "" || $length < $best_length} {
        set best_length $length
        set best_order $order
        set best_regions $regions
      }
    }
    set sizes [lmap region $best_regions {format "%s %d" $region [llength [dict get $members_of $region]]}]
    puts "chain regions in order: [join $sizes {, }] flops"

    # Cut the order into chains of equal size, west start first
    set starts {}
    for {set k 0} {$k < $chain_count} {incr k} {
      set part [lrange $best_order [expr {$k * $count / $chain_count}] \
        [expr {($k + 1) * $count / $chain_count - 1}]]
      lappend starts [list [lindex [dict get $position [lindex $part 0]] 0] $part]
    }
    set parts [lmap start [lsort -real -index 0 $starts] {lindex $start 1}]
  } else {
    # Order the flops in vertical strips, group by group within a strip
    set points [lsort -real -index 1 $points]
    for {set k 0} {$k < $chain_count} {incr k} {
      set members [lrange $points [expr {$k * $count / $chain_count}] \
        [expr {($k + 1) * $count / $chain_count - 1}]]
      # Start at the south-west corner of the strip
      set south [lindex [lsort -real -index 2 $members] 0 2]
      lappend parts [group_order [group_runs $members] [list [lindex $members 0 1] $south]]
    }
  }

  foreach index $indices order $parts {
    # Keep spare flops off both chain ends, and a synchroniser's first stage off the end
    # A spare flop may later be used as a synchroniser's first stage, and the scan ports keep the
    # flops that they have in the base, whatever a metal fix uses.
    for {set first 0} {$first < [llength $order]} {incr first} {
      if {![string match spare_* [[lindex $order $first] getName]]} {
        break
      }
    }
    set head [lindex $order $first]
    set order [concat [list $head] [lreplace $order $first $first]]
    for {set last [expr {[llength $order] - 1}]} {$last > 0} {incr last -1} {
      set inst [lindex $order $last]
      if {![dict exists $first_stages $inst] && ![string match spare_* [$inst getName]]} {
        break
      }
    }
    if {$last == 0} {
      error "chain $index has no flop that may end it"
    }
    set tail [lindex $order $last]
    set order [concat [lreplace $order $last $last] [list $tail]]
    dict set chains $index $order
  }
}

# Stitch
set buffer_master [$db findMaster $scan_buffer_master]
dict for {index order} $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
  }

  # Drive the scan output through its own buffer
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    $scan_out disconnect
    if {[llength [$old_net getITerms]] == 1} {
      set driver [[lindex [$old_net getITerms] 0] getInst]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old_net
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  set out_net [odb::dbNet_create $block "scan_out_$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  $scan_out connect $out_net
  set location [[lindex $order end] getLocation]
  $buffer setLocation [lindex $location 0] [lindex $location 1]
  $buffer setPlacementStatus PLACED

  # Report region changes, group joins and wire length
  set region_changes 0
  set joins 0
  foreach previous [lrange $order 0 end-1] next [lrange $order 1 end] {
    if {[dict get $group_of $previous] ne [dict get $group_of $next]} {
      incr joins
    }
    if {[dict exists $region_of $previous]
        && [dict get $region_of $previous] ne [dict get $region_of $next]} {
      incr region_changes
    }
  }
  set in_box [$scan_in getBBox]
  set out_box [$scan_out getBBox]
  set length [path_length [list [$in_box xMin] [$in_box yMin]] $order]
  lassign [dict get $position [lindex $order end]] x y
  set length [expr {$length + abs([$out_box xMin] - $x) + abs([$out_box yMin] - $y)}]
  set spare_flops [llength [lsearch -all -glob [lmap inst $order {$inst getName}] spare_*]]
  puts [format "chain %d: %d flops (%d spare), region changes %d, clock group joins %d, wire %.0f um, from %s to %s" \
    $index [llength $order] $spare_flops $region_changes $joins [expr {double($length) / $units}] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}

# Build the scan enable tree
# The enable is held by case analysis in the functional constraints, so
# repair leaves its net alone. Leaves drive runs of loads along the strips.
proc buffer_groups {loads fanout prefix} {
  set groups {}
  for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
    lappend groups [lrange $loads $first [expr {$first + $fanout - 1}]]
  }
  set buffers {}
  set number 0
  foreach group $groups {
    set buffer [odb::dbInst_create $::block $::buffer_master "${prefix}_$number"]
    set net [odb::dbNet_create $::block "${prefix}_net_$number"]
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach load $group {
      $load disconnect
      $load connect $net
      set point [center [$load getInst]]
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend buffers [$buffer findITerm A]
    incr number
  }
  return $buffers
}

# Take down buffers that placement put on the enable
# Placement may have rebuilt the enable with inverter pairs, clock inverters among
# them, so every leaf must sit behind an even number of inverters.
set scan_enable [[$block findBTerm scan_en] getNet]
set nets [list [list $scan_enable 0]]
set loads {}
set old_buffers {}
for {set i 0} {$i < [llength $nets]} {incr i} {
  lassign [lindex $nets $i] net inverted
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(?:CK)?(BUF|INV)} $master_name -> kind]} {
      lappend nets [list [[$inst findITerm Y] getNet] [expr {$kind eq "INV" ? !$inverted : $inverted}]]
      lappend old_buffers $inst
    } elseif {$inverted} {
      error "[$inst getName] takes an inverted scan enable"
    } else {
      lappend loads $iterm
    }
  }
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $scan_enable
}
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

set points {}
foreach iterm $loads {
  lappend points [concat [list $iterm] [center [$iterm getInst]]]
}
set core_width [expr {double([[$block getCoreArea] dx]) / $units}]
set strips [expr {2 * round($core_width / 20.0 / 2)}]
set leaves [buffer_groups [serpentine_order $points $strips] $leaf_fanout scan_en_leaf]
set branches [buffer_groups $leaves $branch_fanout scan_en_branch]
foreach iterm $branches {
  $iterm connect $scan_enable
}
puts "scan enable tree: [llength $points] loads, [llength $leaves] leaves, [llength $branches] branches"
