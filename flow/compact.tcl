# Layout settings of the compact derivative

# Outline
# The 1.0 grade's rule at 62 % instead of 56 %: the frozen RTL's first synthesis (5,995.4 um2 of
# cells after scan, 6,320.2 um2 of SRAMs) at 1.3:1, rounded to whole sites and rows.
set core_utilization 0.62
set frozen_core_size {160.704 123.660}

# Bank array
# The array stands 56 rows above the core's edge, so the request band north of it keeps the
# bases' height and the band under it takes the whole loss. Channel mouths are kept clear 3 um
# beyond each channel's sides, where the read buses turn out of the channel.
set bank_array_bottom_rows 56
set mouth_overhang 3.0

# Place pins along the shorter edges
# Each pin keeps the layer, shape and order of release 1.0's abstract. Pins on the north and south
# edges move with the die's width, and the load pins keep their place beside the bank array.
set reference_die {171.234 132.300}
set reference_array_bottom 23.520

proc snap_to_track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

proc move_reference_pin {layer x0 y0 x1 y1} {
  lassign $::reference_die reference_width reference_height
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_width [expr {double([$die xMax]) / $units}]
  set die_height [expr {double([$die yMax]) / $units}]
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  if {$x0 == 0} {
    set shift [expr {$::array_bottom - $::reference_array_bottom}]
    set middle [snap_to_track [expr {($y0 + $y1) / 2 + $shift}] 0.016 0.064]
    return [list $x0 [expr {$middle - $height / 2}] $x1 [expr {$middle + $height / 2}]]
  }
  set middle [snap_to_track [expr {($x0 + $x1) / 2 * $die_width / $reference_width}] 0.012 0.048]
  set x0 [expr {$middle - $width / 2}]
  set x1 [expr {$middle + $width / 2}]
  if {$y0 == 0} {
    return [list $x0 $y0 $x1 $y1]
  }
  if {$y1 == $reference_height} {
    return [list $x0 [expr {$die_height - $height}] $x1 $die_height]
  }
  error "pin shape ($x0, $y0) to ($x1, $y1) is on no edge of the reference die"
}

# Field below the kernel SRAM
# The register unit, its synchronisers and the kernel unit are guided into the field below the
# kernel SRAM, over the register port. Registers carry their unit's name, and their logic follows
# them by connection. The result queue, a lane or the result unit's output stage above the SRAM
# each left a hot spot in the first global route.
set kernel_field_units {^u_register_unit\.|^u_\w+_sync\.|^u_engine\.u_kernel\.}

proc guide_units {} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *u_kernel* [$inst getName]]} {
      set kernel [$inst getBBox]
    }
  }
  set region [odb::dbRegion_create $block kernel_field]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$kernel xMin] [$core yMin] [$core xMax] [$kernel yMin]
  set group [odb::dbGroup_create $region kernel_field]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [regexp $::kernel_field_units [$inst getName]]} {
      $group addInst $inst
      set area [expr {$area + [$master getWidth] * [$master getHeight] / ($units * $units)}]
    }
  }
  puts [format "region kernel_field (%.1f, %.1f) to (%.1f, %.1f) um, %d registers and gates, %.1f um2" \
    [expr {[$kernel xMin] / $units}] [expr {[$core yMin] / $units}] [expr {[$core xMax] / $units}] \
    [expr {[$kernel yMin] / $units}] [llength [$group getInsts]] $area]
}

# Release the regions once placed
# The legalizer would keep the clock tree's and the repairs' buffers out of a region.
proc release_units {} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        $group removeInst $inst
      }
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
}

# Clock power
# The derivative's power goal of 44.0 mW leaves it under 1 mW, and the bases' tree, whose gated
# trees take the fastest buffers, took 1.6 mW more clock power than release 1.5's. Its tree is
# lean: its trunk takes BUFx12, its gated trees BUFx4 and BUFx8 in clusters of 32 sinks within
# 50 um, and its region trees BUFx12 at most in clusters of 24 sinks within 40 um.
set clock_tree_lean 1
set clock_trunk_master BUFx12_ASAP7_75t_L
set clock_tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set clock_tree_root BUFx8_ASAP7_75t_L
set clock_tree_clustering {32 50}
set clock_region_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_region_root BUFx12_ASAP7_75t_L
set clock_region_clustering {24 40}

# Placement's routability target
# The request band over bank 3 is the derivative's tightest spot. At the bases' target of 0.9, the
# netlist with the kernel unit's shadow refresh left one M2 track over there in the first global
# route (run 028). At 0.85 the placer swells the cells there sooner, and the tightest window fell
# to 96 % of what detailed routing can fill, with no overflow.
set routability_target 0.85

# Global routing
# The lean tree left the derivative's first route one track short on M6 north-west of the kernel
# SRAM, so M6 keeps back 15 % of its tracks instead of 20 %.
set route_layer_adjustments {M2 0.5 M3 0.3 M4-M5 0.2 M6 0.15 M7 0.2}

# Spare flops' clock
# With the netlist of the mended kernel unit, the derivative read 44.08 mW at the workload against
# its goal of 44.0 (run 029). Its spare flops, which hold tied data, took 0.12 mW of that at their
# clock pins and the leaf buffers that fed them about 0.2 mW more, so their clock runs only in scan
# and while the core is reset (flow/cts.tcl).
set spare_flop_gating 1
