# Clock structure check of the tree stage

source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/../flow/clock_structure.tcl

set record_file $layout_dir/4_cts_trunk.txt
if {![file exists $record_file] || ![file exists $layout_dir/4_cts.odb]} {
  puts "clock structure check: FAIL, no tree stage in $layout_dir"
  exit 1
}
set ::clock_tree_built 1
read_scenes $layout_dir/4_cts.odb
estimate_parasitics -placement
set block [ord::get_db_block]
collect_region_points

# Break the structure on purpose
# CLOCK_FAULT=moved shifts the first driver by one site, and CLOCK_FAULT=region hangs the first
# register of the bank region below the control region's driver. Either must fail the check.
set fault none
if {[info exists ::env(CLOCK_FAULT)]} {
  set fault $::env(CLOCK_FAULT)
}
switch -- $fault {
  none {}
  moved {
    set driver [$block findInst ${clock_trunk_prefix}driver_banks]
    $driver setPlacementStatus PLACED
    lassign [$driver getLocation] x y
    $driver setLocation [expr {$x + 54}] $y
    puts "clock structure check: moved [$driver getName] by one site"
  }
  region {
    set name [lindex [dict get [clk_registers_by_region] banks] 0]
    set clock_pin [[$block findInst $name] findITerm CLK]
    set control_net [$block findNet ${clock_region_net_prefix}control]
    $clock_pin disconnect
    $clock_pin connect $control_net
    estimate_parasitics -placement
    puts "clock structure check: hung $name below the control region's driver"
  }
  default {
    puts "clock structure check: FAIL, CLOCK_FAULT is none, moved or region, not $fault"
    exit 1
  }
}

# Check
set faults [check_clock_structure [read_trunk_record $record_file] $clock_arrival_tolerance {func_ss func_ff}]
foreach item $faults {
  puts "clock structure check: FAIL, $item"
}
if {[llength $faults]} {
  exit 1
}
puts "clock structure check: PASS"
