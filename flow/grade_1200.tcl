# Layout settings of the 1,200 MHz grade

# Lane field
# The eight lanes are placed in two columns of four between the bank columns and the kernel
# SRAM, with the weight unit in a strip down the middle, so that every lane borders the weight
# broadcast and each lane's cells stay together.
set lane_columns 2
set lane_rows 4
set lane_density 0.50
set weight_strip_width 4.0
set field_halo 1.0

# Give each unnamed gate the unit of the cells that it drives
# Synthesis flattens the design and numbers its gates, so only registers keep a unit's name. A
# gate takes the unit that most of its sinks belong to, repeated until nothing changes, and then
# gates that drive no named cell take the unit of their drivers.
proc unit_of_name {name} {
  if {[regexp {^u_engine\.g_lane\\?\[([0-9]+)\\?\]\.} $name -> lane]} {
    return lane$lane
  }
  # The weight unit keeps its lane copies, whose gated clock branch would otherwise spread over
  # the whole field. The crossbar keeps its cells too and gets no region: with each lane's output
  # register in its lane, the banks' read buses ran into every lane and the first global route
  # was left short of tracks.
  if {[regexp {^u_engine\.(u_weight|u_crossbar)\.} $name -> unit]} {
    return $unit
  }
  return ""
}

proc label_units {block} {
  set labels [dict create]
  set open {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set unit [unit_of_name [$inst getName]]
    if {$unit ne ""} {
      dict set labels $inst $unit
    } elseif {![string match TAPCELL* [[$inst getMaster] getName]]} {
      lappend open $inst
    }
  }
  # A register outside the lanes and the two units stops the walk.
  set stops [dict create]
  foreach inst $open {
    if {[[$inst getMaster] isSequential]} {
      dict set stops $inst 1
    }
  }
  foreach direction {sinks drivers} {
    set changed 1
    while {$changed} {
      set changed 0
      foreach inst $open {
        if {[dict exists $labels $inst] || [dict exists $stops $inst]} continue
        set votes [dict create]
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$iterm isSpecial]} continue
          if {($direction eq "sinks") != [$iterm isOutputSignal]} continue
          foreach other [$net getITerms] {
            if {$other eq $iterm} continue
            if {$direction eq "sinks" && ![$other isInputSignal]} continue
            if {$direction eq "drivers" && ![$other isOutputSignal]} continue
            set neighbour [$other getInst]
            if {[dict exists $labels $neighbour]} {
              dict incr votes [dict get $labels $neighbour]
            }
          }
        }
        if {[dict size $votes] == 0} continue
        set best ""
        set best_count 0
        foreach unit [lsort [dict keys $votes]] {
          if {[dict get $votes $unit] > $best_count} {
            set best $unit
            set best_count [dict get $votes $unit]
          }
        }
        # Logic that serves several units about equally stays free.
        set total 0
        foreach count [dict values $votes] {
          incr total $count
        }
        if {$best_count * 2 <= $total} continue
        dict set labels $inst $best
        set changed 1
      }
    }
  }
  return $labels
}

# Guide the lanes and the weight unit into their regions
# The regions are inclusive: other cells may share them, but a lane's cells stay in its own.
proc guide_units {} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]

  # Find the field between the banks and the kernel SRAM
  set left 0
  set right [$core xMax]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[string match *u_kernel* [$inst getName]]} {
      set right [expr {min($right, [$box xMin])}]
    } else {
      set left [expr {max($left, [$box xMax])}]
    }
  }
  set left [expr {$left + $::field_halo * $units}]
  set right [expr {$right - $::field_halo * $units}]
  set bottom [$core yMin]

  # Size the lanes from their cells
  set labels [label_units $block]
  set areas [dict create]
  set members [dict create]
  dict for {inst unit} $labels {
    set master [$inst getMaster]
    dict set areas $unit [expr {([dict exists $areas $unit] ? [dict get $areas $unit] : 0.0) \
      + [$master getWidth] * [$master getHeight] / ($units * $units)}]
    dict lappend members $unit $inst
  }
  set lane_area 0.0
  foreach unit [dict keys $areas lane*] {
    set lane_area [expr {max($lane_area, [dict get $areas $unit])}]
  }
  set field_width [expr {($right - $left) / $units}]
  set lane_width [expr {($field_width - $::weight_strip_width) / $::lane_columns}]
  set lane_height [expr {$lane_area / $::lane_density / $lane_width}]
  puts [format "lane field: %.1f um wide from x %.1f, lanes %.1f x %.1f um for %.1f um2 of cells" \
    $field_width [expr {$left / $units}] $lane_width $lane_height $lane_area]

  # Draw the regions
  # Lanes 0 to 3 take the column next to the banks, from the bottom up, and lanes 4 to 7 the other.
  set boxes [dict create]
  for {set lane 0} {$lane < $::lane_columns * $::lane_rows} {incr lane} {
    set column [expr {$lane / $::lane_rows}]
    set row [expr {$lane % $::lane_rows}]
    set x0 [expr {$left / $units + $column * ($lane_width + $::weight_strip_width)}]
    set y0 [expr {$bottom / $units + $row * $lane_height}]
    dict set boxes lane$lane [list $x0 $y0 [expr {$x0 + $lane_width}] [expr {$y0 + $lane_height}]]
  }
  set strip_x [expr {$left / $units + $lane_width}]
  dict set boxes u_weight [list $strip_x [expr {$bottom / $units}] [expr {$strip_x + $::weight_strip_width}] \
    [expr {$bottom / $units + $::lane_rows * $lane_height}]]
  dict for {unit box} $boxes {
    set region [odb::dbRegion_create $block $unit]
    $region setRegionType INCLUSIVE
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] \
      [expr {round($x1 * $units)}] [expr {round($y1 * $units)}]
    set group [odb::dbGroup_create $region $unit]
    foreach inst [dict get $members $unit] {
      $group addInst $inst
    }
    puts [format "region %-8s (%6.1f, %6.1f) to (%6.1f, %6.1f) um, %5d cells, %6.1f um2, %2.0f %% full" $unit \
      $x0 $y0 $x1 $y1 [llength [dict get $members $unit]] [dict get $areas $unit] \
      [expr {100.0 * [dict get $areas $unit] / (($x1 - $x0) * ($y1 - $y0))}]]
  }
}

# Release the regions once placed
# The legalizer keeps cells outside a group out of its region, which would push the clock tree's
# and the repairs' buffers out of the lanes, so the regions serve global placement only.
proc release_units {} {
  set block [ord::get_db_block]
  set released 0
  foreach region [$block getRegions] {
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        $group removeInst $inst
        incr released
      }
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
  puts "released $released cells from their regions"
}

# Global routing
# The control region's tree crosses the top of the bank array on M6, the only layer that runs east
# to west over the macros, and its first route fell one track short at the west edge of bank 3. M6
# keeps back 10 % of its tracks instead of 20 %.
set route_layer_adjustments {M2 0.5 M3 0.3 M4-M5 0.2 M6 0.1 M7 0.2}
