# Worst paths by class

source [file dirname [info script]]/../flow/settings.tcl

foreach variable {CLASS_DB CLASS_STAGE} {
  if {![info exists ::env($variable)]} {
    puts "path_classes: FAIL, $variable is not set"
    exit 1
  }
}
set database $::env(CLASS_DB)
set stage $::env(CLASS_STAGE)
if {![file exists $database]} {
  puts "path_classes: FAIL, no database $database"
  exit 1
}

# Read the stage at SS in functional mode
# Placement is timed with ideal clocks and estimated wires; later stages with the tree.
read_views SS
read_db $database
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_sdc $sdc_file
apply_layer_settings
if {$stage ne "place"} {
  set_propagated_clock [all_clocks]
}
if {$stage eq "routed"} {
  read_spef $::env(CLASS_SPEF)
} elseif {$stage eq "route"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]
puts "path_classes: $database at SS in func, $stage"

# Group the registers and SRAMs by role
set roles {
  rows      {\.u_lane\.(real|imag)_rows\[}
  product   {\.u_lane\.(real|imag)_(product|round_up)}
  total     {\.u_lane\.(real|imag)_total\[}
  lane      {^u_engine\.g_lane\[[0-9]+\]\.u_lane\.}
  weight    {^u_engine\.u_weight\.}
  crossbar  {^u_engine\.u_crossbar\.}
  bank      {^u_engine\.g_bank\[[0-9]+\]\.u_bank\.}
}
set groups [dict create]
foreach role [dict keys $roles] {
  dict set groups $role {}
}
dict set groups sram {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  foreach {role pattern} $roles {
    if {[regexp $pattern $name]} {
      dict lappend groups $role $cell
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend groups sram [get_pins [$inst getName]/clk]
  }
}
dict for {role cells} $groups {
  if {[llength $cells] == 0} {
    puts "path_classes: FAIL, no cells of role $role"
    exit 1
  }
  puts "path_classes: [llength $cells] cells of role $role"
}

# Sum the wire of a path as the distance between its pins
# The walk runs from the endpoint back to the launching register's clock pin, so that the clock
# tree is left out.
proc path_wire {path_end} {
  set length 0.0
  set last {}
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin is_register_clock]} {
      break
    }
    set term [sta::sta_to_db_pin $pin]
    if {$term eq "NULL" || $term eq ""} {
      set last {}
      continue
    }
    lassign [$term getAvgXY] found x y
    if {!$found} continue
    if {[llength $last]} {
      set length [expr {$length + abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
    }
    set last [list $x $y]
  }
  return [expr {$length / double([$::block getDbUnitsPerMicron])}]
}

# Time one class
# A class lists its worst slack, its failing endpoints and the wire of its worst paths.
set classes {
  lane_products    {-from rows -to product}
  accumulate_loops {-from {product total} -to total}
  result_port      {-to_ports {res_valid res_data[*]}}
  result_ready     {-from_ports {res_ready}}
  sram_read        {-from sram}
  bank_to_crossbar {-from bank -to crossbar}
  weight_broadcast {-from weight -to lane}
  crossbar_to_lanes {-from crossbar -to lane}
  request_port     {-from_ports {req_valid req_data[*]} -to_ports {req_ready}}
  load_port        {-from_ports {ld_valid ld_data[*]} -to_ports {ld_ready}}
  register_crossing {-clocks {cfg_clk clk}}
  scan_ports       {-from_ports {scan_in[*]} -to_ports {scan_out[*]}}
}
set endpoint_limit 20000
set failures 0
foreach {class spec} $classes {
  set queries {}
  set from {}
  set to {}
  foreach {key value} $spec {
    switch -- $key {
      -from { foreach role $value { lappend from {*}[dict get $groups $role] } }
      -to { foreach role $value { lappend to {*}[dict get $groups $role] } }
      -from_ports { lappend queries [list -from [get_ports $value]] }
      -to_ports { lappend queries [list -to [get_ports $value]] }
      -clocks {
        lassign $value first second
        lappend queries [list -from [get_clocks $first] -to [get_clocks $second]]
        lappend queries [list -from [get_clocks $second] -to [get_clocks $first]]
      }
    }
  }
  if {[llength $from] || [llength $to]} {
    set query {}
    if {[llength $from]} { lappend query -from $from }
    if {[llength $to]} { lappend query -to $to }
    lappend queries $query
  }
  set paths {}
  foreach query $queries {
    lappend paths {*}[find_timing_paths {*}$query -path_delay max -sort_by_slack \
      -group_path_count $endpoint_limit -endpoint_path_count 1 -unique_paths_to_endpoint]
  }
  if {[llength $paths] == 0} {
    puts [format "path_classes: %-18s no timed path" $class]
    incr failures
    continue
  }
  set rows {}
  foreach path $paths {
    lappend rows [list [expr {[get_property $path slack] * 1.0}] $path]
  }
  set rows [lsort -real -index 0 $rows]
  lassign [lindex $rows 0] worst worst_path
  set failing 0
  set wire 0.0
  set worst_wire 0.0
  foreach row $rows {
    lassign $row slack path
    if {$slack < 0} {
      incr failing
    }
    set length [path_wire $path]
    set wire [expr {$wire + $length}]
    set worst_wire [expr {max($worst_wire, $length)}]
  }
  set mean_wire [expr {$wire / [llength $rows]}]
  set start [get_full_name [get_property $worst_path startpoint]]
  set end [get_full_name [get_property $worst_path endpoint]]
  puts [format "path_classes: %-18s worst %7.1f ps, %5d endpoints, %4d failing, path wire mean %6.1f um, longest %6.1f um, from %s to %s" \
    $class $worst [llength $rows] $failing $mean_wire $worst_wire $start $end]
}

# Place of each unit
# Lanes are placed well when each is compact and sits between the crossbar and the weight unit.
proc centre_of {cells} {
  set x 0.0
  set y 0.0
  set xs {}
  set ys {}
  foreach cell $cells {
    set inst [$::block findInst [get_full_name $cell]]
    lassign [$inst getLocation] cell_x cell_y
    lappend xs $cell_x
    lappend ys $cell_y
    set x [expr {$x + $cell_x}]
    set y [expr {$y + $cell_y}]
  }
  set units [double [$::block getDbUnitsPerMicron]]
  set count [llength $cells]
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  # Spread is the span of the middle 90 % of the cells in each direction.
  set low [expr {int(0.05 * $count)}]
  set high [expr {int(0.95 * $count)}]
  set width [expr {([lindex $xs $high] - [lindex $xs $low]) / $units}]
  set height [expr {([lindex $ys $high] - [lindex $ys $low]) / $units}]
  return [list [expr {$x / $count / $units}] [expr {$y / $count / $units}] $width $height]
}
proc double {value} {
  return [expr {double($value)}]
}
set lane_cells [dict create]
foreach cell [dict get $groups lane] {
  regexp {g_lane\[([0-9]+)\]} [get_full_name $cell] -> lane
  dict lappend lane_cells $lane $cell
}
lassign [centre_of [dict get $groups weight]] weight_x weight_y weight_w weight_h
lassign [centre_of [dict get $groups crossbar]] crossbar_x crossbar_y crossbar_w crossbar_h
puts [format "path_classes: unit weight    centre (%6.1f, %6.1f) um, span %5.1f x %5.1f um" $weight_x $weight_y $weight_w $weight_h]
puts [format "path_classes: unit crossbar  centre (%6.1f, %6.1f) um, span %5.1f x %5.1f um" $crossbar_x $crossbar_y $crossbar_w $crossbar_h]
foreach lane [lsort -integer [dict keys $lane_cells]] {
  lassign [centre_of [dict get $lane_cells $lane]] x y w h
  set to_weight [expr {abs($x - $weight_x) + abs($y - $weight_y)}]
  set to_crossbar [expr {abs($x - $crossbar_x) + abs($y - $crossbar_y)}]
  puts [format "path_classes: unit lane %d    centre (%6.1f, %6.1f) um, span %5.1f x %5.1f um, %5.1f um from the weight unit, %5.1f um from the crossbar" \
    $lane $x $y $w $h $to_weight $to_crossbar]
}

# Cells by Vt
set counts [dict create L 0 SL 0 other 0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master] || [string match FILLER* $master]} continue
  if {[regexp {_ASAP7_75t_(L|SL)$} $master -> flavour]} {
    dict incr counts $flavour
  } else {
    dict incr counts other
  }
}
set total [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts other]}]
puts [format "path_classes: cells %d, SLVT %d (%.2f %%), worst slack %.1f ps" $total [dict get $counts SL] \
  [expr {100.0 * [dict get $counts SL] / $total}] [worst_slack -max]]

if {$failures} {
  puts "path_classes: FAIL, $failures classes have no timed path"
  exit 1
}
puts "path_classes: done"
