# Slack of the paths that a change wired

source [file dirname [info script]]/timing_setup.tcl

check_timing_inputs eco_paths
set corner $::env(TIMING_CORNER)
read_timed_block eco_paths $corner

# Find the endpoints that the change's nets reach
# A patch net is named eco1_*, and every register that the change drives takes it on its D pin.
set endpoints {}
foreach net [get_nets eco1_*] {
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {[string match */D [get_full_name $pin]]} {
      lappend endpoints $pin
    }
  }
}
if {[llength $endpoints] == 0} {
  puts "eco_paths: FAIL, no endpoint is driven by an eco1_* net"
  exit 1
}

# Report each endpoint's worst setup and hold
set failed 0
puts [format "%-40s %-14s %10s %10s" endpoint net setup_ps hold_ps]
foreach pin [lsort -unique $endpoints] {
  set net [get_full_name [get_nets -of_objects $pin]]
  set setup ""
  set hold ""
  set paths [find_timing_paths -to $pin -path_delay max]
  if {[llength $paths]} {
    set setup [get_property [lindex $paths 0] slack]
  }
  set paths [find_timing_paths -to $pin -path_delay min]
  if {[llength $paths]} {
    set hold [get_property [lindex $paths 0] slack]
  }
  set setup_text [expr {$setup eq "" ? "untimed" : [format %.1f $setup]}]
  set hold_text [expr {$hold eq "" ? "untimed" : [format %.1f $hold]}]
  puts [format "%-40s %-14s %10s %10s" [get_full_name $pin] $net $setup_text $hold_text]
  if {($setup ne "" && $setup < 0) || ($hold ne "" && $hold < 0)} {
    set failed 1
  }
}
if {$failed} {
  puts "eco_paths: FAIL at $corner, a path of the change misses"
  exit 1
}
puts "eco_paths: PASS at $corner, [llength [lsort -unique $endpoints]] endpoints of the change meet setup and hold"
