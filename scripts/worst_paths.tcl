# Worst paths and endpoints for a run record

source [file dirname [info script]]/timing_setup.tcl

check_timing_inputs worst_paths
set corner $::env(TIMING_CORNER)
set delay $::env(TIMING_DELAY)
set endpoint_count 10
read_timed_block worst_paths $corner

# Name the unit of a pin
# Generated copies (lanes, banks, slots) count as one unit, and top-level registers are the ports'.
proc unit_of {name} {
  set parts [split [lindex [split $name /] 0] .]
  if {[llength $parts] < 2} {
    return ports
  }
  set unit [lindex $parts 0]
  if {$unit eq "u_engine" && [llength $parts] > 2} {
    set unit [lindex $parts 1]
  }
  regsub {\[[0-9]+\]$} $unit {} unit
  return $unit
}

# Report the worst path in full
set label [expr {$delay eq "max" ? "setup" : "hold"}]
puts "worst_paths: $label at $corner, $::env(TIMING_SDC)"
report_checks -path_delay $delay -group_path_count 1 -format full_clock_expanded -digits 1

# Group the worst endpoints by unit
set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count $endpoint_count \
  -endpoint_path_count 1 -unique_paths_to_endpoint]
set rows {}
foreach path $paths {
  set pin [get_full_name [get_property $path endpoint]]
  lappend rows [list [get_property $path slack] $pin [unit_of $pin]]
}
set rows [lrange [lsort -real -index 0 $rows] 0 [expr {$endpoint_count - 1}]]
if {[llength $rows] == 0} {
  puts "worst_paths: FAIL, no timed endpoint"
  exit 1
}
set units [dict create]
foreach row $rows {
  lassign $row slack pin unit
  dict lappend units $unit $slack
  puts [format "worst_paths: %8.1f ps  %-20s %s" $slack $unit $pin]
}
dict for {unit slacks} $units {
  puts [format "worst_paths: unit %-20s %2d of the %d worst, from %.1f ps" $unit [llength $slacks] \
    [llength $rows] [tcl::mathfunc::min {*}$slacks]]
}
