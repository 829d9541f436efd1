# Placed setup slack of the scheduler's paths, for run 025
#   SLACK_DB=build/layout/3_place.odb (with the layout flow's environment) ROUTER -exit runs/025_scheduler_slack.tcl
# Reads a placed stage at SS in the func mode with the flow's placement estimate of the wires, and
# gives the worst setup slack into the scheduler's registers: all of them, the ranks and the
# chosen flags. The figures are those of the flow's timer, not of sign-off.

source [file dirname [info script]]/../flow/settings.tcl

if {![info exists ::env(SLACK_DB)] || ![file exists $::env(SLACK_DB)]} {
  puts "scheduler_slack: FAIL, SLACK_DB names no database"
  exit 1
}
read_scenes $::env(SLACK_DB)
estimate_parasitics -placement

# Worst setup path into the data pins of some registers
proc worst_into {label pattern} {
  set cells [get_cells -filter "is_sequential == 1 && ref_name !~ ICG*" $pattern]
  set pins [get_pins -of_objects $cells -filter "name == D"]
  if {[llength $pins] == 0} {
    puts "scheduler_slack: FAIL, no register data pins match $pattern"
    exit 1
  }
  set path [lindex [find_timing_paths -path_delay max -to $pins -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    puts "scheduler_slack: FAIL, no timed path into $pattern"
    exit 1
  }
  puts [format "scheduler_slack: %-9s %5d registers, worst setup %6.1f ps, from %s to %s" $label [llength $pins] \
    [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

worst_into scheduler u_scheduler.*
worst_into rank u_scheduler.rank_q*
worst_into chosen u_scheduler.chosen_q*
puts "scheduler_slack: done"
