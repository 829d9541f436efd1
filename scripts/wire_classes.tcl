# Routed wire length by net class

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set def_file $::env(WIRE_DEF)
if {![file exists $def_file]} {
  puts "wire_classes: FAIL, no routed DEF $def_file"
  exit 1
}

# Read the routed block
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef} {
  read_lef $platform_dir/lef/$lef
}
read_def $def_file
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
source [file join [file dirname [info script]] net_classes.tcl]

# Measure each routed net
# The router's wire report reads the detailed route of every net into a table.
set nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  lappend nets [$net getName]
}
if {[llength $nets] == 0} {
  puts "wire_classes: FAIL, $def_file holds no routed net"
  exit 1
}
set table [file join [file dirname $::env(WIRE_OUT)] wire_lengths.txt]
file delete $table
report_wire_length -net $nets -detailed_route -file $table > /dev/null
set measured [dict create]
set stream [open $table]
while {[gets $stream line] >= 0} {
  if {[regexp {^drt: (\S+) ([0-9.]+) } $line -> name length]} {
    dict set measured $name $length
  }
}
close $stream
if {[dict size $measured] != [llength $nets]} {
  puts "wire_classes: FAIL, [dict size $measured] of [llength $nets] routed nets measured"
  exit 1
}

# Sum each class's wire
set lengths [dict create]
set counts [dict create]
set routed [llength $nets]
foreach name $nets {
  set class [net_class [$block findNet $name]]
  set length [dict get $measured $name]
  dict set lengths $class [expr {([dict exists $lengths $class] ? [dict get $lengths $class] : 0.0) + $length}]
  dict incr counts $class
}

# Report
set total 0.0
dict for {class length} $lengths {
  set total [expr {$total + $length}]
}
puts [format "wire_classes: %-24s %7s %10s %8s" class nets "wire um" "mean um"]
foreach class [lsort [dict keys $lengths]] {
  set length [dict get $lengths $class]
  set count [dict get $counts $class]
  puts [format "wire_classes: %-24s %7d %10.0f %8.1f" $class $count $length [expr {$length / $count}]]
}
puts [format "wire_classes: %-24s %7d %10.0f" total $routed $total]
