# Accumulate loop of every lane

source [file dirname [info script]]/timing_setup.tcl

check_timing_inputs lane_loops
set lane_pattern {u_engine\.g_lane\[(\d+)\]\.u_lane\.}
if {[info exists ::env(LANE_REGEXP)]} {
  set lane_pattern $::env(LANE_REGEXP)
}
set accumulators {real_total imag_total}
if {[info exists ::env(ACCUMULATORS)]} {
  set accumulators $::env(ACCUMULATORS)
}

# Read the routed block at SS
read_timed_block lane_loops SS

# Group accumulator registers by lane
set lanes [dict create]
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  foreach accumulator $accumulators {
    if {[regexp "^(.*?)${lane_pattern}${accumulator}\\\[" $name -> prefix lane]} {
      dict lappend lanes $lane $cell
    }
  }
}
if {[dict size $lanes] == 0} {
  puts "lane_loops: FAIL, no accumulator registers match $lane_pattern and $accumulators"
  exit 1
}
puts "lane_loops: [dict size $lanes] lanes"
if {[info exists ::env(LANES)] && [dict size $lanes] != $::env(LANES)} {
  puts "lane_loops: FAIL, [dict size $lanes] lanes found, $::env(LANES) built"
  exit 1
}

# Worst loop path of each lane
set failures 0
set worst_slack 1e30
set worst_lane ""
foreach lane [lsort -integer [dict keys $lanes]] {
  set cells [dict get $lanes $lane]
  set ends [find_timing_paths -from $cells -to $cells -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    puts "lane_loops: FAIL, lane $lane has no timed path from its accumulators back to them"
    incr failures
    continue
  }
  set path_end [lindex $ends 0]
  set slack [expr {[$path_end slack] * 1e12}]
  set path [$path_end path]
  # Keep the data part: the pins run from the endpoint back through the clock tree.
  set pins {}
  foreach pin [$path pins] {
    lappend pins $pin
    if {[get_property $pin is_register_clock]} {
      break
    }
  }
  set start [get_full_name [lindex $pins end]]
  set end [get_full_name [lindex $pins 0]]

  # Count the path's cells by Vt flavour
  set mix [dict create L 0 R 0 SL 0 SRAM 0]
  set seen [dict create]
  set masters {}
  foreach pin [lreverse $pins] {
    set cell [get_cells -of_objects $pin]
    set cell_name [get_full_name $cell]
    if {[dict exists $seen $cell_name]} {
      continue
    }
    dict set seen $cell_name 1
    set master [get_property $cell ref_name]
    lappend masters $master
    if {[regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $master -> flavour]} {
      dict incr mix $flavour
    }
  }
  set mix_text [format "LVT %d, RVT %d, SLVT %d, SRAM %d" \
    [dict get $mix L] [dict get $mix R] [dict get $mix SL] [dict get $mix SRAM]]
  puts [format "lane_loops: lane %s slack %.1f ps, %d cells (%s)" $lane $slack [dict size $seen] $mix_text]
  puts "lane_loops:   from $start"
  puts "lane_loops:   to   $end"
  puts "lane_loops:   cells [join $masters {, }]"
  puts [format "FIGURE lane%s_loop_slack_ps %.1f" $lane $slack]
  puts [format "FIGURE lane%s_loop_slvt_cells %d" $lane [dict get $mix SL]]
  puts [format "FIGURE lane%s_loop_cells %d" $lane [dict size $seen]]
  if {$slack < $worst_slack} {
    set worst_slack $slack
    set worst_lane $lane
    set worst_from [lindex $pins end]
    set worst_to [lindex $pins 0]
  }
  if {$slack < 0} {
    incr failures
  }
}

puts [format "FIGURE lane_loop_worst_slack_ps %.1f" $worst_slack]

# Report the worst lane's path in full
if {$worst_lane ne ""} {
  puts "lane_loops: worst lane $worst_lane, its path in full:"
  report_checks -from $worst_from -to $worst_to -path_delay max \
    -fields {input_pins slew capacitance fanout} -digits 1
}

if {$failures > 0} {
  puts "lane_loops: FAIL, $failures lanes miss timing or have no loop path"
  exit 1
}
puts "lane_loops: PASS, every lane's accumulate loop closes at SS"
