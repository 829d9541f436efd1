# Route corridor usage

# Sourced by the route stage right after the first global route, while its gcell usage and wire
# guides are in the database. The grid's usage of a gcell counts the tracks that blockages and the
# layer's reserve take as well as the wires, so a layer over an SRAM's obstruction reads full.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
set units [expr {double([$block getDbUnitsPerMicron])}]
set corridor_layers {M2 M3 M4 M5 M6 M7}
set corridor_file $layout_dir/5_route_corridor.rpt

# Find the gcell index ranges of a box
proc gcell_span {box} {
  lassign $box x0 y0 x1 y1
  set grid $::grid
  return [list [$grid getXIdx $x0] [$grid getYIdx $y0] [$grid getXIdx [expr {$x1 - 1}]] [$grid getYIdx [expr {$y1 - 1}]]]
}

# Sum capacity and usage of a box by layer
proc window_usage {box} {
  lassign [gcell_span $box] column0 line0 column1 line1
  set result [dict create]
  foreach name $::corridor_layers {
    set layer [$::tech findLayer $name]
    set capacity 0
    set usage 0
    for {set column $column0} {$column <= $column1} {incr column} {
      for {set line $line0} {$line <= $line1} {incr line} {
        incr capacity [expr {int([$::grid getCapacity $layer $column $line])}]
        incr usage [expr {int([$::grid getUsage $layer $column $line])}]
      }
    }
    dict set result $name [list $capacity $usage]
  }
  return $result
}

# Check that a global route has filled the grid
if {$grid eq "NULL"} {
  error "route corridor: the database holds no gcell grid, run after a global route"
}
set grid_columns [llength [$grid getGridX]]
set grid_lines [llength [$grid getGridY]]
if {$grid_columns < 2 || $grid_lines < 2} {
  error "route corridor: the database holds no gcell grid, run after a global route"
}
set die_usage [window_usage [list 0 0 [[$block getDieArea] xMax] [[$block getDieArea] yMax]]]
set die_total 0
dict for {name figures} $die_usage {
  incr die_total [lindex $figures 1]
}
if {$die_total == 0} {
  error "route corridor: the gcell grid holds no usage, run after a global route"
}

# Find bank 3
set bank {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {bank\\?\[3\\?\]} [$inst getName]]} {
    set bank $inst
  }
}
if {$bank eq ""} {
  error "route corridor: no SRAM of bank 3"
}
set bank_box [$bank getBBox]

# Draw the corridor over bank 3's top edge
# Two gcells below the edge take the M6 wires that cross the bank's top, and eight above it
# the wires that pass between the bank and the logic north of it.
set gcell_height [expr {[lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]}]
set corridor_box [list [$bank_box xMin] [expr {[$bank_box yMax] - 2 * $gcell_height}] \
  [$bank_box xMax] [expr {[$bank_box yMax] + 8 * $gcell_height}]]

# Find the tightest window
# A square of four by four gcells in the cell field, scored by its usage over its capacity on all
# signal layers. Gcells over an SRAM are left out, since the macro fills its lower layers.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
array unset sums
for {set column 0} {$column < $grid_columns} {incr column} {
  for {set line 0} {$line < $grid_lines} {incr line} {
    set x [expr {[lindex $grid_x $column] + $gcell_height / 2}]
    set y [expr {[lindex $grid_y $line] + $gcell_height / 2}]
    set covered 0
    foreach box $macro_boxes {
      lassign $box left bottom right top
      if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
        set covered 1
        break
      }
    }
    set capacity 0
    set usage 0
    if {!$covered} {
      foreach name $corridor_layers {
        set layer [$tech findLayer $name]
        incr capacity [expr {int([$grid getCapacity $layer $column $line])}]
        incr usage [expr {int([$grid getUsage $layer $column $line])}]
      }
    }
    set sums($column,$line) [list $capacity $usage]
  }
}
set window 4
proc tightest_window {x0 y0 x1 y1} {
  set grid_x $::grid_x
  set grid_y $::grid_y
  set window $::window
  set best_score -1.0
  set best_window {}
  for {set column 0} {$column + $window <= $::grid_columns} {incr column} {
    if {[lindex $grid_x $column] < $x0 || [lindex $grid_x [expr {$column + $window - 1}]] + $::gcell_height > $x1} continue
    for {set line 0} {$line + $window <= $::grid_lines} {incr line} {
      if {[lindex $grid_y $line] < $y0 || [lindex $grid_y [expr {$line + $window - 1}]] + $::gcell_height > $y1} continue
      set capacity 0
      set usage 0
      set open 1
      for {set i 0} {$i < $window} {incr i} {
        for {set j 0} {$j < $window} {incr j} {
          lassign $::sums([expr {$column + $i}],[expr {$line + $j}]) cell_capacity cell_usage
          if {$cell_capacity == 0} {
            set open 0
          }
          incr capacity $cell_capacity
          incr usage $cell_usage
        }
      }
      if {!$open} continue
      set score [expr {double($usage) / $capacity}]
      if {$score > $best_score} {
        set best_score $score
        set best_window [list $column $line]
      }
    }
  }
  if {$best_window eq ""} {
    error "route corridor: no open window of $window x $window gcells in ($x0, $y0) to ($x1, $y1)"
  }
  lassign $best_window column line
  return [list [lindex $grid_x $column] [lindex $grid_y $line] \
    [expr {[lindex $grid_x $column] + $window * $::gcell_height}] \
    [expr {[lindex $grid_y $line] + $window * $::gcell_height}]]
}
set die [$block getDieArea]
set tight_box [tightest_window [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

# Draw the lane column and the request band
# The lane column lies between the bank array and the kernel SRAM over the core's height, and the
# request band north of the array.
set core [$block getCoreArea]
set array_box {}
set kernel_box {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[string match *u_kernel* [$inst getName]]} {
    set kernel_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } elseif {$array_box eq ""} {
    set array_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lassign $array_box left bottom right top
    set array_box [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
      [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
  }
}
if {$kernel_box eq "" || $array_box eq ""} {
  error "route corridor: no kernel SRAM or no bank array"
}
set lane_box [tightest_window [lindex $array_box 2] [$core yMin] [lindex $kernel_box 0] [$core yMax]]
set request_box [tightest_window [$core xMin] [lindex $array_box 3] [lindex $array_box 2] [$core yMax]]

# Draw the channel between bank columns 2 and 3
set channel_box {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {bank\\?\[([26])\\?\]} [$inst getName] -> index]} {
    set box [$inst getBBox]
    if {$channel_box eq ""} {
      set channel_box [list [$box xMax] [$box yMin] [$bank_box xMin] [$box yMax]]
    } else {
      lassign $channel_box left bottom right top
      set channel_box [list $left [expr {min($bottom, [$box yMin])}] $right [expr {max($top, [$box yMax])}]]
    }
  }
}

# Net classes
source [file join [file dirname [info script]] net_classes.tcl]

# Count each class's gcells in a box from the wire guides
# A guide of one gcell is a via landing and takes no track.
proc class_usage {box} {
  lassign $box x0 y0 x1 y1
  set usage [dict create]
  set classes [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set counted [dict create]
    foreach guide [$net getGuides] {
      set rect [$guide getBox]
      set layer [[$guide getLayer] getName]
      if {$layer ni $::corridor_layers} continue
      if {max([$rect dx], [$rect dy]) <= $::gcell_height} continue
      set left [expr {max($x0, [$rect xMin])}]
      set right [expr {min($x1, [$rect xMax])}]
      set bottom [expr {max($y0, [$rect yMin])}]
      set top [expr {min($y1, [$rect yMax])}]
      if {$left >= $right || $bottom >= $top} continue
      if {![dict exists $classes $net]} {
        dict set classes $net [net_class $net]
      }
      set class [dict get $classes $net]
      for {set x $left} {$x < $right} {incr x $::gcell_height} {
        for {set y $bottom} {$y < $top} {incr y $::gcell_height} {
          set cell "[$::grid getXIdx $x] [$::grid getYIdx $y] $layer"
          if {[dict exists $counted $cell]} continue
          dict set counted $cell 1
          dict incr usage "$class|$layer"
        }
      }
    }
  }
  return $usage
}

# Write one window
# The layer table gives the grid's capacity and usage with the wires that the guides put there,
# and the class table splits those wires by net class.
proc write_window {stream title box} {
  lassign $box x0 y0 x1 y1
  set usage [class_usage $box]
  set wires [dict create]
  set totals [dict create]
  dict for {key count} $usage {
    lassign [split $key |] class layer
    dict incr wires $layer $count
    dict incr totals $class $count
  }

  puts $stream [format "%s, (%.2f, %.2f) to (%.2f, %.2f) um" $title \
    [expr {$x0 / $::units}] [expr {$y0 / $::units}] [expr {$x1 / $::units}] [expr {$y1 / $::units}]]
  puts $stream [format "%-6s %-10s %9s %9s %7s %9s" layer direction capacity usage used wires]
  set total_capacity 0
  set total_usage 0
  set total_wires 0
  dict for {name figures} [window_usage $box] {
    lassign $figures capacity used
    set layer_wires [expr {[dict exists $wires $name] ? [dict get $wires $name] : 0}]
    incr total_capacity $capacity
    incr total_usage $used
    incr total_wires $layer_wires
    set direction [string tolower [[$::tech findLayer $name] getDirection]]
    puts $stream [format "%-6s %-10s %9d %9d %6.1f%% %9d" $name $direction $capacity $used \
      [expr {$capacity > 0 ? 100.0 * $used / $capacity : 0.0}] $layer_wires]
  }
  puts $stream [format "%-6s %-10s %9d %9d %6.1f%% %9d" all "" $total_capacity $total_usage \
    [expr {$total_capacity > 0 ? 100.0 * $total_usage / $total_capacity : 0.0}] $total_wires]
  puts $stream ""

  puts $stream [format "%-36s %6s %6s %6s %6s %6s %6s %6s" "net class" {*}$::corridor_layers all]
  foreach class [lsort -command [list compare_totals $totals] [dict keys $totals]] {
    set row [format "%-36s" [string range $class 0 35]]
    foreach name $::corridor_layers {
      append row [format " %6d" [expr {[dict exists $usage "$class|$name"] ? [dict get $usage "$class|$name"] : 0}]]
    }
    append row [format " %6d" [dict get $totals $class]]
    puts $stream $row
  }
  puts $stream ""
}
proc compare_totals {totals a b} {
  return [expr {[dict get $totals $b] - [dict get $totals $a]}]
}

# Report
set stream [open $corridor_file w]
puts $stream [format "gcells of %.2f um, usage in tracks; the class table counts each net's guides once per gcell and layer" \
  [expr {$gcell_height / $units}]]
puts $stream ""
write_window $stream "corridor over bank 3's top edge" $corridor_box
write_window $stream "channel between bank columns 2 and 3" $channel_box
write_window $stream [format "tightest window of %d x %d gcells" $window $window] $tight_box
write_window $stream [format "tightest window of %d x %d gcells in the lane column" $window $window] $lane_box
write_window $stream [format "tightest window of %d x %d gcells in the request band" $window $window] $request_box
close $stream
puts "route corridor: wrote $corridor_file"
