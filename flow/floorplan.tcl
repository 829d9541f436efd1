# Floorplan

source [file dirname [info script]]/settings.tcl

# Read design
read_views SS
read_verilog $netlist_file
link_design $design_top
read_sdc $sdc_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Sum cell area after scan
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    lappend macros $inst
    continue
  }
  if {[regexp {^DFFHQN?(x[0-9])_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    set twin [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
    set area [master_area $twin]
    if {[string match DFFHQx* $name]} {
      set area [expr {$area + [master_area [$db findMaster $scan_inverter_master]]}]
    }
    set cell_area [expr {$cell_area + $area}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
puts [format "cell area after scan %.1f um2, macro area %.1f um2 in %d macros" \
  $cell_area $macro_area [llength $macros]]

# Size the core
set site [[lindex [$db getLibs] 0] findSite $site_name]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set core_target [expr {($cell_area + $macro_area) / $core_utilization}]
set core_width [expr {sqrt($core_target * $core_aspect)}]
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_target / $core_width / $row_height) * $row_height}]
puts [format "core for %.0f %% at %.1f:1 from this netlist: %.3f x %.3f um" [expr {100 * $core_utilization}] \
  $core_aspect $core_width $core_height]
if {[info exists frozen_core_size]} {
  lassign $frozen_core_size core_width core_height
  puts [format "core frozen at %.3f x %.3f um" $core_width $core_height]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "core %.3f x %.3f um, die %.3f x %.3f um, utilization %.2f %%" \
  $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
apply_layer_settings

set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]

# Find the SRAMs
set banks [dict create]
set kernel_sram {}
foreach inst $macros {
  set name [$inst getName]
  if {[regexp {(?:bank_|bank\\?\[)([0-7])\M} $name -> index]} {
    dict set banks $index $inst
  } elseif {[string match *u_kernel* $name]} {
    lappend kernel_sram $inst
  }
}
if {[dict size $banks] != 8 || [llength $kernel_sram] != 1 || [llength $macros] != 9} {
  error "expected eight bank SRAMs and one kernel SRAM, found [llength $macros] macros"
}
set macro_master [[lindex $macros 0] getMaster]
set macro_width [um [$macro_master getWidth]]
set macro_height [um [$macro_master getHeight]]

# Place the bank array
# Banks 0-3 form the upper row and 4-7 the lower one. Even columns are mirrored
# about y, so every pair turns its pin edge to the channel between them.
# The rows stand a few cell rows apart because the lowest read-data pin of an
# upper bank lies 48 nm above its edge, where its M4 wire would meet the bank below.
set bank_row_gap [expr {$bank_row_gap_rows * $row_height}]
set array_height [expr {2 * $macro_height + $bank_row_gap}]
set array_bottom [expr {$core_bottom + \
  round(($core_height - $array_height) / 2 / $row_height) * $row_height}]
if {[info exists bank_array_bottom_rows]} {
  set array_bottom [expr {$core_bottom + $bank_array_bottom_rows * $row_height}]
}
set column_x {}
set x $core_left
for {set column 0} {$column < 4} {incr column} {
  lappend column_x $x
  set x [expr {$x + $macro_width}]
  if {$column % 2 == 0} {
    set x [expr {$x + $bank_channel_width}]
  }
}
dict for {index inst} $banks {
  set column [expr {$index % 4}]
  set row [expr {$index / 4}]
  set y [expr {$array_bottom + (1 - $row) * ($macro_height + $bank_row_gap)}]
  set orientation [expr {$column % 2 == 0 ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list [lindex $column_x $column] $y] \
    -orientation $orientation
}

# Place the kernel SRAM
# It keeps its own orientation at the east edge, so its pins face west.
set kernel_y [expr {$core_bottom + \
  round(($core_height - $macro_height) / 2 / $row_height) * $row_height}]
if {[info exists kernel_bottom_rows]} {
  set kernel_y [expr {$core_bottom + $kernel_bottom_rows * $row_height}]
}
set kernel_x [expr {$core_left + \
  floor(($core_right - $macro_width - $core_left) / $site_width) * $site_width}]
place_macro -macro_name [$kernel_sram getName] \
  -location [list $kernel_x $kernel_y] -orientation R0
foreach inst $macros {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%-40s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Keep cells off the macro edges
proc add_blockage {left bottom right top soft} {
  set left [expr {max($left, $::core_left)}]
  set bottom [expr {max($bottom, $::core_bottom)}]
  set right [expr {min($right, $::core_right)}]
  set top [expr {min($top, $::core_top)}]
  set blockage [odb::dbBlockage_create $::block \
    [expr {round($left * $::dbu)}] [expr {round($bottom * $::dbu)}] \
    [expr {round($right * $::dbu)}] [expr {round($top * $::dbu)}]]
  if {$soft} {
    $blockage setSoft
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  add_blockage [expr {[um [$box xMin]] - $macro_halo}] [expr {[um [$box yMin]] - $macro_halo}] \
    [expr {[um [$box xMax]] + $macro_halo}] [expr {[um [$box yMax]] + $macro_halo}] 0
}

# Soften the channel mouths
# The placer would pack the channel ends with logic from above and below and
# leave the channel's own wires no way out.
foreach pair {{0 1} {2 3}} {
  set west_box [[dict get $banks [lindex $pair 0]] getBBox]
  set east_box [[dict get $banks [lindex $pair 1]] getBBox]
  set lower_box [[dict get $banks [expr {[lindex $pair 0] + 4}]] getBBox]
  set left [expr {[um [$west_box xMax]] - $mouth_overhang}]
  set right [expr {[um [$east_box xMin]] + $mouth_overhang}]
  set top [um [$west_box yMax]]
  set bottom [um [$lower_box yMin]]
  add_blockage $left $top $right [expr {$top + $mouth_depth}] 1
  add_blockage $left [expr {$bottom - $mouth_depth}] $right $bottom 1
}

# Place pins where release 1.0 has them
# Every base and grade takes one place in the chip, so each signal pin is copied, layer and
# shape, from release 1.0's committed abstract instead of being placed for this netlist: loads
# on M6 beside the bank array, requests and results on the north edge, the register port,
# clocks, resets and scan on the south edge. The supply pins come from the power grid.
set pin_reference views/dgr.lef

proc place_reference_pins {} {
  set lef [file join $::repository_dir $::pin_reference]
  set file [open $lef]
  set lines [split [read $file] "\n"]
  close $file
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set units [$block getDbUnitsPerMicron]
  set pin ""
  set layer ""
  set count 0
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      set layer ""
      continue
    }
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      continue
    }
    if {$pin eq "" || $pin in {VDD VSS}} {
      continue
    }
    if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
      if {[llength [info procs move_reference_pin]]} {
        lassign [move_reference_pin $layer $x0 $y0 $x1 $y1] x0 y0 x1 y1
      }
      # Draw the shape exactly, since the pin placer rounds a shape about its centre.
      set bterm [$block findBTerm $pin]
      foreach old [$bterm getBPins] {
        odb::dbBPin_destroy $old
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [$tech findLayer $layer] [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] \
        [expr {round($x1 * $units)}] [expr {round($y1 * $units)}]
      $bpin setPlacementStatus PLACED
      incr count
      set pin ""
    }
  }
  set ports [llength [get_ports *]]
  if {$count != $ports} {
    error "placed $count pins from $lef for $ports ports"
  }
  puts "placed $count pins from $lef"
}
place_reference_pins

# Swap flops for scan flops
source [file dirname [info script]]/scan_replace.tcl

# Insert taps
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Tap the channel rows
# Row pieces in the bank channels are too short for the tap inserter, which
# leaves them bare. Put one tap at each end of every bare piece.
set tap [$db findMaster $tap_master]
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap} {
    dict lappend taps_by_row [[$inst getBBox] yMin] [[$inst getBBox] xMin]
  }
}
set row_taps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set bare 1
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set bare 0
        break
      }
    }
  }
  if {!$bare} {
    continue
  }
  foreach x [list [$box xMin] [expr {[$box xMax] - [$tap getWidth]}]] {
    set inst [odb::dbInst_create $block $tap "channel_tap_$row_taps"]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    incr row_taps
  }
}
puts "added $row_taps taps in short rows"

save_stage 1_floorplan
