# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set units [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

# Cluster contents
# ASAP7's library has no two-input mux cell, so AO22 stands in for one, with a spare inverter
# for the select's complement.
set spare_functions {
  flop  SDFHx1_ASAP7_75t_L
  inv   INVx1_ASAP7_75t_L
  buf   BUFx2_ASAP7_75t_L
  delay HB1xp67_ASAP7_75t_L
  nand2 NAND2x1_ASAP7_75t_L
  nor2  NOR2x1_ASAP7_75t_L
  aoi21 AOI21x1_ASAP7_75t_L
  oai21 OAI21x1_ASAP7_75t_L
  xor2  XOR2x1_ASAP7_75t_L
  ao22  AO22x1_ASAP7_75t_L
}
set spare_tie_master TIELOx1_ASAP7_75t_L
# Cells of each of the cluster's two rows, west to east
set spare_rows {{flop tielo inv buf delay nand2} {nor2 aoi21 oai21 xor2 ao22}}

# Grid
# A tile of the base grid holds one cluster. A tile with at least spare_dense_registers placed
# registers of the units below holds four, at half the pitch, and takes the name of the unit
# that has the largest share of its own registers there. The pitch is rounded to a whole number
# of tiles across the core; 23 um gives 7 x 6 tiles and about 2 % of the cell area in spares.
set spare_pitch {23.0 23.0}
set spare_dense_registers 30
set spare_units {
  lane     {^u_engine\.g_lane\\?\[}
  weight   {^u_engine\.u_weight\.}
  result   {^u_engine\.u_result\.}
  register {^u_register_unit\.}
}

# Find the masters
set masters [dict create]
foreach {function name} [concat $spare_functions [list tielo $spare_tie_master]] {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  dict set masters $function $master
}

# Lay out the tiles
set core_width [expr {[$core dx] / $units}]
set core_height [expr {[$core dy] / $units}]
set columns [expr {max(1, round($core_width / [lindex $spare_pitch 0]))}]
set lines [expr {max(1, round($core_height / [lindex $spare_pitch 1]))}]
set tile_width [expr {double([$core dx]) / $columns}]
set tile_height [expr {double([$core dy]) / $lines}]

# Count each unit's placed registers by tile
set unit_totals [dict create]
set tile_counts [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  foreach {unit pattern} $spare_units {
    if {![regexp $pattern [$inst getName]]} continue
    set box [$inst getBBox]
    set column [expr {min($columns - 1, max(0, int((([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $tile_width)))}]
    set line [expr {min($lines - 1, max(0, int((([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $tile_height)))}]
    dict incr unit_totals $unit
    dict incr tile_counts "$column $line $unit"
    break
  }
}
foreach {unit pattern} $spare_units {
  if {![dict exists $unit_totals $unit]} {
    error "spares: no placed registers of the $unit area"
  }
}

# Collect the obstacles
# SRAMs with their halo, and every placement blockage, hard or soft, so that no cluster lands
# under a macro or in a bank channel's mouth.
set obstacles {}
set halo [expr {round($macro_halo * $units)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Size a cluster's footprint
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set footprint_width 0
foreach row $spare_rows {
  set width 0
  foreach function $row {
    incr width [[dict get $masters $function] getWidth]
  }
  set footprint_width [expr {max($footprint_width, $width)}]
}
set footprint_height [expr {[llength $spare_rows] * $row_height}]

# Test a footprint centred on a point
proc spare_footprint_free {x y} {
  set x0 [expr {$x - $::footprint_width / 2}]
  set y0 [expr {$y - $::footprint_height / 2}]
  set x1 [expr {$x0 + $::footprint_width}]
  set y1 [expr {$y0 + $::footprint_height}]
  if {$x0 < [$::core xMin] || $y0 < [$::core yMin] || $x1 > [$::core xMax] || $y1 > [$::core yMax]} {
    return 0
  }
  foreach box $::obstacles {
    lassign $box left bottom right top
    if {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom} {
      return 0
    }
  }
  return 1
}

# Find a free point in a cell of the grid
# The cell's centre if it is free, else the free point nearest to it on a half-micron raster,
# so that a tile that an SRAM covers in part still gets its cluster in the field beside it.
proc spare_point {left bottom right top} {
  set x [expr {round(($left + $right) / 2)}]
  set y [expr {round(($bottom + $top) / 2)}]
  if {[spare_footprint_free $x $y]} {
    return [list $x $y]
  }
  set step [expr {round(0.5 * $::units)}]
  set best {}
  set best_distance {}
  for {set px [expr {round($left)}]} {$px <= $right} {incr px $step} {
    for {set py [expr {round($bottom)}]} {$py <= $top} {incr py $step} {
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best_distance ne "" && $distance >= $best_distance} continue
      if {[spare_footprint_free $px $py]} {
        set best [list $px $py]
        set best_distance $distance
      }
    }
  }
  return $best
}

# Choose the cluster points
# Tiles go south to north, west to east, and the four points of a dense tile in the same order,
# which fixes the cluster numbers.
set points {}
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set left [expr {[$core xMin] + $column * $tile_width}]
    set bottom [expr {[$core yMin] + $line * $tile_height}]
    set count 0
    set area field
    set dense_area field
    set best_share 0.0
    foreach {unit pattern} $spare_units {
      set unit_count [expr {[dict exists $tile_counts "$column $line $unit"] ? [dict get $tile_counts "$column $line $unit"] : 0}]
      incr count $unit_count
      set share [expr {double($unit_count) / [dict get $unit_totals $unit]}]
      if {$share > $best_share} {
        set best_share $share
        set dense_area $unit
      }
    }
    set split 1
    if {$count >= $spare_dense_registers} {
      set split 2
      set area $dense_area
    }
    set cell_width [expr {$tile_width / $split}]
    set cell_height [expr {$tile_height / $split}]
    for {set row 0} {$row < $split} {incr row} {
      for {set part 0} {$part < $split} {incr part} {
        set x0 [expr {$left + $part * $cell_width}]
        set y0 [expr {$bottom + $row * $cell_height}]
        set point [spare_point $x0 $y0 [expr {$x0 + $cell_width}] [expr {$y0 + $cell_height}]]
        if {$point ne ""} {
          lappend points [concat [list $area] $point]
        }
      }
    }
  }
}

# Place the clusters
# Cells start on the row and site grid at the point, two rows of them, and the detailed placement
# that follows legalizes them with the rest.
set clock_nets [dict create]
foreach port {clk cfg_clk} {
  set net [[$block findBTerm $port] getNet]
  if {$net eq "NULL"} {
    error "spares: port $port has no net"
  }
  dict set clock_nets $port $net
}
set scan_enable [[$block findBTerm scan_en] getNet]
set numbers [dict create]
set spare_insts {}
set logic_spares {}
set tie_nets {}
set spare_area 0.0
foreach point $points {
  lassign $point area x y
  dict incr numbers $area
  set cluster [format "%s%02d" $area [dict get $numbers $area]]
  set tie [odb::dbNet_create $block spare_${cluster}_tie]
  lappend tie_nets $tie
  set row_y [expr {[$core yMin] + int(($y - $footprint_height / 2 - [$core yMin]) / $row_height) * $row_height}]
  foreach row $spare_rows {
    set cell_x [expr {[$core xMin] + int(($x - $footprint_width / 2 - [$core xMin]) / $site_width) * $site_width}]
    foreach function $row {
      set master [dict get $masters $function]
      set inst [odb::dbInst_create $block $master spare_${cluster}_$function]
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus PLACED
      incr cell_x [$master getWidth]
      lappend spare_insts $inst
      set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / ($units * $units)}]

      # Tie the inputs
      if {$function eq "tielo"} {
        [$inst findITerm L] connect $tie
        lappend logic_spares $inst
      } elseif {$function eq "flop"} {
        [$inst findITerm D] connect $tie
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm CLK] connect [dict get $clock_nets [expr {$area eq "register" ? "cfg_clk" : "clk"}]]
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie
          }
        }
        lappend logic_spares $inst
      }
    }
    incr row_y $row_height
  }
}

# Keep the logic spares and their ties as they are
# Spare flops stay free, because a dont_touch flop stops the clock tree build.
set_dont_touch [get_cells [lmap inst $logic_spares {$inst getName}]]
set_dont_touch [get_nets [lmap net $tie_nets {$net getName}]]

# Report
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / ($units * $units)}]
}
puts [format "spares: tiles of %.2f x %.2f um, %d x %d, dense from %d unit registers" \
  [expr {$tile_width / $units}] [expr {$tile_height / $units}] $columns $lines $spare_dense_registers]
dict for {area count} $numbers {
  puts [format "spares: %-8s %3d clusters" $area $count]
}
puts [format "spares: %d clusters, %d cells, %.1f um2, %.2f %% of %.1f um2 of standard cells" \
  [llength $points] [llength $spare_insts] $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
