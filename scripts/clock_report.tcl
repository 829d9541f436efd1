# Clock insertion, skew and port register arrival

source [file dirname [info script]]/timing_setup.tcl

check_timing_inputs clock_report
set corner $::env(TIMING_CORNER)
if {$corner ni {SS FF}} {
  puts "clock_report: FAIL, TIMING_CORNER must be SS or FF, not $corner"
  exit 1
}
set port_patterns {ld_* req_* res_* reg_*}
if {[info exists ::env(PORT_PATTERNS)]} {
  set port_patterns $::env(PORT_PATTERNS)
}
set port_limit_pct $::env(PORT_SKEW_LIMIT_PCT)

# Read the routed block at one corner
read_timed_block clock_report $corner

# Convert a time in the session's unit to ps
proc ps {value} {
  return [expr {[sta::time_ui_sta $value] * 1e12}]
}

proc is_macro {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  return [string match BLOCK* [[$inst getMaster] getType]]
}

set corner_name [string tolower $corner]
set failures 0
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set period [ps [get_property $clock period]]

  # Late arrival at every register clock pin
  set arrivals [dict create]
  set macro_arrivals {}
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      continue
    }
    if {[is_macro $pin]} {
      lappend macro_arrivals [ps $arrival]
    } else {
      dict set arrivals [get_full_name $pin] [ps $arrival]
    }
  }
  if {[dict size $arrivals] == 0} {
    puts "clock_report: FAIL, clock $clock_name reaches no register"
    incr failures
    continue
  }
  set values [dict values $arrivals]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "clock_report: %s at %s, %d registers, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
    $clock_name $corner [llength $values] $low $high $mean [expr {$high - $low}]]
  puts [format "FIGURE clock_%s_%s_insertion_ps %.1f" $clock_name $corner_name $mean]
  puts [format "FIGURE clock_%s_%s_insertion_max_ps %.1f" $clock_name $corner_name $high]
  puts [format "FIGURE clock_%s_%s_skew_ps %.1f" $clock_name $corner_name [expr {$high - $low}]]
  if {[llength $macro_arrivals]} {
    puts [format "clock_report: %s at %s, %d macros, clock arrival %.1f to %.1f ps" $clock_name $corner \
      [llength $macro_arrivals] [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]]
  }

  # Port registers of this clock against the mean
  set port_registers [dict create]
  foreach pattern $port_patterns {
    foreach port [get_ports -quiet $pattern] {
      set port_name [get_full_name $port]
      if {[get_property $port direction] eq "input"} {
        set pins {}
        set ends [find_timing_paths -from $port -path_delay max -endpoint_path_count 1 -group_path_count 100000]
        foreach path_end $ends {
          set endpoint [[$path_end path] pin]
          foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $endpoint] -filter "is_register_clock"] {
            lappend pins $clock_pin
          }
        }
      } else {
        # Take the launching register from the port's worst path, as each output comes from one flop.
        set pins {}
        foreach path_end [find_timing_paths -to $port -path_delay max -group_path_count 1] {
          foreach pin [[$path_end path] pins] {
            if {[get_property $pin is_register_clock]} {
              lappend pins $pin
              break
            }
          }
        }
      }
      foreach pin $pins {
        set pin_name [get_full_name $pin]
        if {[dict exists $arrivals $pin_name]} {
          dict lappend port_registers $pin_name $port_name
        }
      }
    }
  }
  if {[dict size $port_registers] == 0} {
    puts "clock_report: $clock_name has no port registers"
    continue
  }
  set limit [expr {$period * $port_limit_pct / 100.0}]
  set worst 0.0
  set worst_pin ""
  set misses 0
  dict for {pin_name ports} $port_registers {
    set offset [expr {[dict get $arrivals $pin_name] - $mean}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_pin $pin_name
    }
    if {abs($offset) > $limit} {
      incr misses
      if {$misses <= 10} {
        puts [format "clock_report: MISS %s (%s) arrives %+.1f ps from the mean" $pin_name [lindex $ports 0] $offset]
      }
    }
  }
  puts [format "clock_report: %s at %s, %d port registers, worst %+.1f ps from the mean at %s, limit %.1f ps" \
    $clock_name $corner [dict size $port_registers] $worst $worst_pin $limit]
  puts [format "FIGURE clock_%s_%s_port_offset_ps %.1f" $clock_name $corner_name [expr {abs($worst)}]]
  if {$misses} {
    puts "clock_report: FAIL, $misses port registers of $clock_name are outside the limit"
    incr failures
  }
}

if {$failures} {
  puts "clock_report: FAIL at $corner"
  exit 1
}
puts "clock_report: PASS at $corner"
