# Core utilization

source [file dirname [info script]]/../flow/settings.tcl

set def_file $::env(UTIL_DEF)
set stage $::env(UTIL_STAGE)
if {$stage ni {start final}} {
  puts "utilization: UTIL_STAGE must be start or final, not $stage"
  exit 1
}
if {![file exists $def_file]} {
  puts "utilization: missing $def_file"
  exit 1
}

# Read every Vt flavour, so that a stray cell is counted rather than refused
read_lef $tech_lef
foreach flavour {L R SL SRAM} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
puts "utilization: reading $def_file"
read_def $def_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Sum areas by kind
set area [dict create cells 0.0 macros 0.0 taps 0.0 fill 0.0]
set count [dict create cells 0 macros 0 taps 0 fill 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set inst_area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
  set class [$master getType]
  switch -glob -- $class {
    BLOCK* { set kind macros }
    CORE_WELLTAP { set kind taps }
    CORE_SPACER { set kind fill }
    CORE* { set kind cells }
    default {
      puts "utilization: [$inst getName] has master class $class"
      exit 1
    }
  }
  dict set area $kind [expr {[dict get $area $kind] + $inst_area}]
  dict incr count $kind
}

set core [$block getCoreArea]
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
if {$core_area <= 0} {
  puts "utilization: the DEF has no core area"
  exit 1
}
foreach kind {cells macros taps fill} {
  puts [format "utilization: %-6s %7d instances %12.1f um2" $kind [dict get $count $kind] [dict get $area $kind]]
}
puts [format "utilization: core %.2f x %.2f um, %.1f um2" [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}] $core_area]

# Fill and decap cells are left out
set used [expr {[dict get $area cells] + [dict get $area macros] + [dict get $area taps]}]
set percent [expr {100.0 * $used / $core_area}]
puts [format "FIGURE utilization_%s_pct %.2f" $stage $percent]

if {$stage eq "start"} {
  set target $::env(UTIL_TARGET_PCT)
  set tolerance $::env(UTIL_TOLERANCE_PCT)
  if {[dict get $count cells] == 0} {
    puts "utilization: FAIL, no standard cells in $def_file"
    exit 1
  }
  if {abs($percent - $target) > $tolerance} {
    puts [format "utilization: FAIL, %.2f %% at the start, target %s +- %s %%" $percent $target $tolerance]
    exit 1
  }
  puts [format "utilization: PASS, %.2f %% at the start, target %s +- %s %%" $percent $target $tolerance]
} else {
  puts [format "utilization: %.2f %% in the final layout" $percent]
}
