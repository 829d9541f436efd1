# Abstract against the routed layout

source [file dirname [info script]]/../flow/settings.tcl

proc fail {message} {
  puts "views_lef: FAIL, $message"
  exit 1
}

foreach variable {LEF_CHECK_LEF LEF_CHECK_DEF} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
  if {![file exists $::env($variable)]} {
    fail "$::env($variable) is missing"
  }
}
set view_lef $::env(LEF_CHECK_LEF)
set layout_def $::env(LEF_CHECK_DEF)

# Read the layout and the abstract
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_lef $view_lef
puts "views_lef: reading $layout_def"
read_def $layout_def
set block [ord::get_db_block]
set master [[ord::get_db] findMaster [$block getName]]
if {$master eq "NULL"} {
  fail "$view_lef has no macro [$block getName]"
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set faults 0

proc fault {message} {
  puts "views_lef: $message"
  incr ::faults
}

proc microns {value} {
  format %.3f [expr {double($value) / $::units}]
}

# Compare the outline
# The frozen die is the frozen core with its margin on every side.
set die [$block getDieArea]
set die_width [expr {[$die xMax] - [$die xMin]}]
set die_height [expr {[$die yMax] - [$die yMin]}]
set frozen_width [expr {round(([lindex $frozen_core_size 0] + 2 * $core_margin) * $units)}]
set frozen_height [expr {round(([lindex $frozen_core_size 1] + 2 * $core_margin) * $units)}]
set outline "[microns [$master getWidth]] x [microns [$master getHeight]]"
puts "views_lef: outline $outline um, layout [microns $die_width] x [microns $die_height] um,\
  frozen die [microns $frozen_width] x [microns $frozen_height] um"
if {[$master getWidth] != $die_width || [$master getHeight] != $die_height} {
  fault "outline $outline um differs from the layout's die"
}
if {[$master getWidth] != $frozen_width || [$master getHeight] != $frozen_height} {
  fault "outline $outline um differs from the frozen die"
}

# Collect the pin shapes of both
# Shapes are counted from the die's lower left corner, as the abstract's origin is.
proc shape {layer box} {
  list [$layer getName] \
    [expr {[$box xMin] - $::origin_x}] [expr {[$box yMin] - $::origin_y}] \
    [expr {[$box xMax] - $::origin_x}] [expr {[$box yMax] - $::origin_y}]
}

set origin_x [$die xMin]
set origin_y [$die yMin]
set layout_pins {}
foreach terminal [$block getBTerms] {
  set shapes {}
  foreach pin [$terminal getBPins] {
    foreach box [$pin getBoxes] {
      lappend shapes [shape [$box getTechLayer] $box]
    }
  }
  dict set layout_pins [$terminal getName] \
    [list [$terminal getSigType] [$terminal getIoType] [lsort $shapes]]
}

set origin_x 0
set origin_y 0
set view_pins {}
foreach terminal [$master getMTerms] {
  set shapes {}
  foreach pin [$terminal getMPins] {
    foreach box [$pin getGeometry] {
      lappend shapes [shape [$box getTechLayer] $box]
    }
  }
  dict set view_pins [$terminal getName] \
    [list [$terminal getSigType] [$terminal getIoType] [lsort $shapes]]
}

# Compare names, use, direction and shapes
foreach name [lsort [dict keys $layout_pins]] {
  if {![dict exists $view_pins $name]} {
    fault "pin $name of the layout is missing from the abstract"
    continue
  }
  lassign [dict get $layout_pins $name] layout_use layout_direction layout_shapes
  lassign [dict get $view_pins $name] view_use view_direction view_shapes
  if {$layout_use ne $view_use || $layout_direction ne $view_direction} {
    fault "pin $name is $layout_use $layout_direction in the layout, $view_use $view_direction in the abstract"
  }
  if {$layout_shapes ne $view_shapes} {
    fault "pin $name differs: layout [lrange $layout_shapes 0 1], abstract [lrange $view_shapes 0 1]"
  }
}
foreach name [lsort [dict keys $view_pins]] {
  if {![dict exists $layout_pins $name]} {
    fault "pin $name of the abstract is not in the layout"
  }
}

# Place each signal pin on an edge
set edges {}
set supply_layers_used {}
dict for {name pin} $view_pins {
  lassign $pin use direction shapes
  if {$use in {POWER GROUND}} {
    foreach item $shapes {
      dict incr supply_layers_used "$name [lindex $item 0]"
    }
    continue
  }
  set edge ""
  foreach item $shapes {
    lassign $item layer x_low y_low x_high y_high
    if {$x_low == 0} {
      set edge west
    } elseif {$x_high == [$master getWidth]} {
      set edge east
    } elseif {$y_low == 0} {
      set edge south
    } elseif {$y_high == [$master getHeight]} {
      set edge north
    }
    if {$edge ne ""} break
  }
  if {$edge eq ""} {
    fault "pin $name touches no edge of the outline"
    continue
  }
  dict incr edges "$edge [lindex $shapes 0 0]"
}
dict for {key count} $edges {
  puts "views_lef: $count signal pins on the [lindex $key 0] edge, [lindex $key 1]"
}
dict for {key count} $supply_layers_used {
  puts "views_lef: supply pin [lindex $key 0] has $count shapes on [lindex $key 1]"
}
if {![dict size $supply_layers_used]} {
  fault "the abstract has no supply pin"
}

# Find the routing layers of the layout
set stream [open $layout_def]
set routed_layers {}
set in_nets 0
while {[gets $stream line] >= 0} {
  if {[regexp {^(SPECIALNETS|NETS) } $line]} {
    set in_nets 1
  } elseif {[regexp {^END (SPECIALNETS|NETS)} $line]} {
    set in_nets 0
  } elseif {$in_nets && [regexp {(?:ROUTED|NEW|FIXED|COVER) (\S+)} $line -> layer]} {
    dict incr routed_layers $layer
  }
}
close $stream

# Compare the obstructions with the routed layers
set blocked_layers {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {[$layer getType] ne "ROUTING"} continue
  dict set blocked_layers [$layer getName] 1
  if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > [$master getWidth] || [$box yMax] > [$master getHeight]} {
    fault "obstruction on [$layer getName] reaches beyond the outline"
  }
}
foreach layer [lsort [dict keys $routed_layers]] {
  if {![dict exists $blocked_layers $layer]} {
    fault "layer $layer carries [dict get $routed_layers $layer] routed segments but has no obstruction"
  }
}
foreach layer [lsort [dict keys $blocked_layers]] {
  if {![dict exists $routed_layers $layer]} {
    fault "layer $layer is obstructed but the layout routes nothing on it"
  }
}
puts "views_lef: routed layers [lsort [dict keys $routed_layers]], obstructed [lsort [dict keys $blocked_layers]]"
puts "views_lef: [dict size $layout_pins] pins in the layout, [dict size $view_pins] in the abstract"

if {$faults} {
  fail "$faults differences between $view_lef and $layout_def"
}
puts "views_lef: PASS, the abstract matches the layout and the frozen die"
