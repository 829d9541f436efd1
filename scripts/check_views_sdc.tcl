# Mode constraints on the views netlist

source [file dirname [info script]]/../flow/settings.tcl

proc fail {message} {
  puts "views_sdc: FAIL, $message"
  exit 1
}

foreach variable {SDC_CHECK_NETLIST SDC_CHECK_SPEF SDC_CHECK_FILE SDC_CHECK_MODE} {
  if {![info exists ::env($variable)]} {
    fail "$variable is not set"
  }
}
set mode $::env(SDC_CHECK_MODE)
# An empty SDC_CHECK_SPEF reads the netlist without wires, for the small test cases.
foreach variable {SDC_CHECK_NETLIST SDC_CHECK_SPEF SDC_CHECK_FILE} {
  if {$variable eq "SDC_CHECK_SPEF" && $::env($variable) eq ""} continue
  if {![file exists $::env($variable)]} {
    fail "$variable names no file"
  }
}

# Read the netlist and its parasitics at SS
read_lef $tech_lef
foreach flavour {L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
foreach library [corner_libraries SS] {
  read_liberty $library
}
puts "views_sdc: $mode, reading $::env(SDC_CHECK_NETLIST)"
read_verilog $::env(SDC_CHECK_NETLIST)
link_design dgr
if {$::env(SDC_CHECK_SPEF) ne ""} {
  read_spef $::env(SDC_CHECK_SPEF)
}

# Read the constraints and count their warnings
# Every warning of read_sdc is a fault, since each one names an object that matches nothing or
# a command that did not apply.
set ::clock_tree_built 1
set messages ""
if {[catch {tee -quiet -variable messages [list read_sdc $::env(SDC_CHECK_FILE)]} error]} {
  puts $messages
  fail "$::env(SDC_CHECK_FILE) stops with: $error"
}
set_propagated_clock [all_clocks]
set faults 0
foreach line [split $messages \n] {
  if {[regexp {WARNING|ERROR} $line]} {
    puts "views_sdc: $line"
    incr faults
  }
}
puts "views_sdc: $mode, read_sdc gave $faults warnings"

# Free scan_en in shift
# A clock gate whose SE pin is held at 1 passes no clock edge in the timer, so the gated
# registers would count as unclocked. As in the layout flow, scan_en is freed in shift, and it
# is timed as a static input of clk so that its own SE pins stay constrained.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay 0 -clock clk [get_ports scan_en]
}

# Count unconstrained endpoints and unclocked registers
# The timer lists an endpoint bound only by a path delay (the reset synchronisers' first
# stages) as unconstrained. Such an endpoint has a finite slack, so it is kept apart.
tee -quiet -variable report {check_setup -verbose -unconstrained_endpoints -no_clock}
set unconstrained 0
set bounded 0
foreach line [split $report \n] {
  set name [string trim $line]
  if {$name eq ""} continue
  if {[regexp {^Warning} $name]} {
    puts "views_sdc: $name"
    continue
  }
  set object [get_pins -quiet $name]
  if {![llength $object]} {
    set object [get_ports -quiet $name]
  }
  set slack ""
  if {[llength $object]} {
    set slack [get_property $object slack_max]
  }
  if {[string is double -strict $slack] && abs($slack) < 1e20} {
    puts "views_sdc: $name is bound by a path delay, slack [format %.1f $slack]"
    incr bounded
  } else {
    puts "views_sdc: $name is unconstrained"
    incr unconstrained
  }
}
puts "views_sdc: $mode, $unconstrained unconstrained points, $bounded bound by a path delay alone"

if {$faults || $unconstrained} {
  fail "$mode constraints have $faults warnings and $unconstrained unconstrained or unclocked points"
}
puts "views_sdc: PASS, $mode constraints match the netlist and leave no endpoint unconstrained"
