# SRAM pin, gate and clock lead timing

source [file dirname [info script]]/timing_setup.tcl

check_timing_inputs sram_report
set corner $::env(TIMING_CORNER)
if {$corner ni {SS FF}} {
  puts "sram_report: FAIL, TIMING_CORNER must be SS or FF, not $corner"
  exit 1
}
set expected_srams {}
foreach bank {0 1 2 3 4 5 6 7} {
  lappend expected_srams "u_engine.g_bank\[$bank\].u_bank.u_memory.u_memory"
}
lappend expected_srams u_engine.u_kernel.u_memory.u_memory
if {[info exists ::env(SRAM_INSTANCES)]} {
  set expected_srams $::env(SRAM_INSTANCES)
}

# Read the routed block at one corner
read_timed_block sram_report $corner
set corner_name [string tolower $corner]
set failures 0

# Convert a time in the session's unit to ps
proc ps {value} {
  return [expr {[sta::time_ui_sta $value] * 1e12}]
}

# Count a failure
proc fail {message} {
  puts "sram_report: FAIL, $message"
  incr ::failures
}

# Drop the escapes that the database keeps in names
proc plain {name} {
  return [string map {\\ ""} $name]
}

# Short label of an SRAM for the tables
proc label {name} {
  if {[regexp {g_bank\[([0-9]+)\]} [plain $name] -> bank]} {
    return bank$bank
  }
  if {[string match *u_kernel.* $name]} {
    return kernel
  }
  return [plain $name]
}

# Clocks at both ends of the worst setup path into a pin
proc path_clocks {pin} {
  foreach path_end [find_timing_paths -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    set launch [get_property $path_end startpoint_clock]
    set capture [get_property $path_end endpoint_clock]
    if {$launch ne "" && $capture ne ""} {
      return [list [get_name $launch] [get_name $capture]]
    }
  }
  return {}
}

# Tell a slack from the infinite value of an untimed pin
proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# Worst setup and hold slack over pins, in ps
# A pin with no setup slack is untimed. A pin with setup but no hold slack passes only where its
# data cross from another clock, because the constraints take hold off those crossings (the kernel
# memory's write data come from the register port). Every other pin without hold is untimed.
proc pin_slacks {pins} {
  set setup ""
  set hold ""
  set untimed {}
  set crossings 0
  foreach pin $pins {
    set max [get_property $pin slack_max]
    set min [get_property $pin slack_min]
    if {![finite $max]} {
      lappend untimed [plain [get_full_name $pin]]
      continue
    }
    set max [ps $max]
    if {$setup eq "" || $max < $setup} {
      set setup $max
    }
    if {![finite $min]} {
      lassign [path_clocks $pin] launch capture
      if {$launch ne "" && $launch ne $capture} {
        incr crossings
      } else {
        lappend untimed [plain [get_full_name $pin]]
      }
      continue
    }
    set min [ps $min]
    if {$hold eq "" || $min < $hold} {
      set hold $min
    }
  }
  return [list $setup $hold $untimed $crossings]
}

# Worst path through pins, as slack in ps and endpoint
proc worst_through {pins delay} {
  set worst ""
  set endpoint ""
  foreach path_end [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [ps [get_property $path_end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set endpoint [plain [get_full_name [get_property $path_end endpoint]]]
    }
  }
  return [list $worst $endpoint]
}

# Find the registers that launch an SRAM's inputs
# The walk is the clock tree stage's: back from every input but the clock, through logic, to the
# registers. Registers of cfg_clk drop out later because they have no arrival of clk.
proc sram_input_registers {inst} {
  set found {}
  set seen {}
  set pending {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[$driver findITerm CLK] ne "NULL" && ![string match ICG* [[$driver getMaster] getName]]} {
        lappend found [$driver getName]
      } elseif {![[$driver getMaster] isBlock]} {
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend pending [$input getNet]
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Mean of the early and late rising arrival of clk at a pin, in ps, or nothing
# The command goes in as a list, because the report runs it outside this proc.
proc clock_pin_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return [expr {([ps $early] + [ps $late]) / 2}]
}

# Find the clock gate above an SRAM
# The walk climbs buffers and inverters from the clock pin and stops at the first gate. Release 1.2
# has a plain buffer there, so the walk reaches the root and the SRAM has no gate.
proc sram_clock_gate {inst} {
  set net [[$inst findITerm clk] getNet]
  set first ""
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {$first eq ""} {
      set first "[$driver getName] ($master)"
    }
    if {[string match ICG* $master]} {
      return [list $driver $first]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} break
    set net NULL
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set net [$input getNet]
      }
    }
  }
  return [list "" $first]
}

# Timing pins of an instance by name
proc instance_pins {inst} {
  set pins [dict create]
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    dict set pins [[[sta::sta_to_db_pin $pin] getMTerm] getName] $pin
  }
  return $pins
}

# Keep the lowest value of each kind
proc keep_worst {kind value} {
  if {$value eq ""} return
  if {![dict exists $::worst $kind] || $value < [dict get $::worst $kind]} {
    dict set ::worst $kind $value
  }
}

# Find the SRAMs
set worst [dict create]
set srams [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set srams [plain [$inst getName]] $inst
  }
}
puts "sram_report: [dict size $srams] SRAMs in the block, [llength $expected_srams] expected"
foreach name $expected_srams {
  if {![dict exists $srams $name]} {
    fail "SRAM $name is missing"
  }
}
foreach name [dict keys $srams] {
  if {$name ni $expected_srams} {
    fail "SRAM $name is not expected"
  }
}

# Time the input pins by group
set groups {addr_in ce_in we_in wd_in}
set input_rows {}
foreach name $expected_srams {
  if {![dict exists $srams $name]} continue
  set inst [dict get $srams $name]
  puts "sram_report: timing [label $name] at $corner"
  set sram_pins [instance_pins $inst]
  foreach group $groups {
    set pins {}
    dict for {pin_name pin} $sram_pins {
      if {[regexp "^${group}(\\\[|$)" $pin_name]} {
        lappend pins $pin
      }
    }
    if {![llength $pins]} {
      fail "[label $name] has no $group pins"
      continue
    }
    lassign [pin_slacks $pins] setup hold untimed crossings
    if {[llength $untimed]} {
      fail "[llength $untimed] $group pins of $name are untimed, first [lindex $untimed 0]"
    }
    lappend input_rows [list [label $name] $group [llength $pins] $setup $hold $crossings]
    keep_worst ${group}_setup $setup
    keep_worst ${group}_hold $hold
  }
}

# Time the read data into its registers
# An rd_out pin with no load is counted, not failed, since nothing reads it.
set read_rows {}
foreach name $expected_srams {
  if {![dict exists $srams $name]} continue
  set inst [dict get $srams $name]
  set sram_pins [instance_pins $inst]
  set loaded {}
  set unloaded 0
  foreach iterm [$inst getITerms] {
    if {![string match rd_out* [[$iterm getMTerm] getName]]} continue
    if {[$iterm getNet] eq "NULL" || [llength [[$iterm getNet] getITerms]] < 2} {
      incr unloaded
      continue
    }
    lappend loaded [dict get $sram_pins [[$iterm getMTerm] getName]]
  }
  if {![llength $loaded]} {
    fail "no rd_out pin of $name has a load"
    continue
  }
  lassign [pin_slacks $loaded] setup hold untimed
  if {[llength $untimed]} {
    fail "[llength $untimed] rd_out pins of $name are untimed, first [lindex $untimed 0]"
  }
  lassign [worst_through $loaded max] setup setup_end
  lassign [worst_through $loaded min] hold hold_end
  if {$setup eq "" || $hold eq ""} {
    fail "no timed path leaves the rd_out pins of $name"
    continue
  }
  lappend read_rows [list [label $name] [llength $loaded] $unloaded $setup $setup_end $hold $hold_end]
  keep_worst read_setup $setup
  keep_worst read_hold $hold
}

# Time each clock gate's enable
set gate_rows {}
set gated 0
foreach name $expected_srams {
  if {![dict exists $srams $name]} continue
  lassign [sram_clock_gate [dict get $srams $name]] gate driver
  if {$gate eq ""} {
    lappend gate_rows [list [label $name] absent $driver]
    continue
  }
  incr gated
  set enable [$gate findITerm ENA]
  if {[$enable getNet] eq "NULL"} {
    fail "the enable of [plain [$gate getName]] is unconnected"
    continue
  }
  lassign [pin_slacks [list [dict get [instance_pins $gate] ENA]]] setup hold untimed
  if {[llength $untimed]} {
    fail "the enable of [plain [$gate getName]] is untimed"
    continue
  }
  lappend gate_rows [list [label $name] [plain [$gate getName]] $setup $hold]
  keep_worst gate_enable_setup $setup
  keep_worst gate_enable_hold $hold
}
# Release 1.2 has no gates at all, so only a block that mixes gated and buffered SRAMs fails.
if {$gated && $gated < [llength $gate_rows]} {
  foreach row $gate_rows {
    if {[lindex $row 1] eq "absent"} {
      fail "[lindex $row 0] has no clock gate, though $gated SRAMs have one"
    }
  }
}

# Measure each SRAM's clock lead over its input registers
set lead_rows {}
foreach name $expected_srams {
  if {![dict exists $srams $name]} continue
  set inst [dict get $srams $name]
  set memory [clock_pin_arrival [$inst getName]/clk]
  if {$memory eq ""} {
    fail "clk does not reach the clk pin of $name"
    continue
  }
  set arrivals {}
  foreach register [sram_input_registers $inst] {
    set arrival [clock_pin_arrival $register/CLK]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    fail "no register of clk launches the inputs of $name"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set lead_mean [expr {$mean - $memory}]
  set lead_earliest [expr {$earliest - $memory}]
  lappend lead_rows [list [label $name] [llength $arrivals] $memory $mean $earliest $lead_mean $lead_earliest]
  keep_worst lead_mean_min $lead_mean
  keep_worst lead_earliest_min $lead_earliest
  if {![dict exists $worst lead_mean_max] || $lead_mean > [dict get $worst lead_mean_max]} {
    dict set worst lead_mean_max $lead_mean
  }
}

# Report
# A missing value prints as a dash.
proc value {number} {
  if {$number eq ""} {
    return -
  }
  return [format %.1f $number]
}

puts "\nsram_report: input pins at $corner, worst slack in ps"
puts [format "%-8s %-8s %5s %9s %9s  %s" sram group pins setup hold note]
foreach row $input_rows {
  lassign $row sram group count setup hold crossings
  set note ""
  if {$crossings} {
    set note "$crossings pins from another clock, no hold check"
  }
  puts [format "%-8s %-8s %5d %9s %9s  %s" $sram $group $count [value $setup] [value $hold] $note]
}

puts "\nsram_report: read data at $corner, worst slack in ps at the capturing registers"
puts [format "%-8s %6s %8s %9s %9s  %s" sram loaded unloaded setup hold "setup endpoint / hold endpoint"]
foreach row $read_rows {
  lassign $row sram loaded unloaded setup setup_end hold hold_end
  puts [format "%-8s %6d %8d %9s %9s  %s / %s" $sram $loaded $unloaded [value $setup] [value $hold] $setup_end $hold_end]
}

puts "\nsram_report: clock gate enables at $corner, slack of the clock-gating check in ps"
puts [format "%-8s %9s %9s  %s" sram setup hold gate]
foreach row $gate_rows {
  if {[lindex $row 1] eq "absent"} {
    puts [format "%-8s %9s %9s  absent, clk pin driven by %s" [lindex $row 0] - - [lindex $row 2]]
  } else {
    lassign $row sram gate setup hold
    puts [format "%-8s %9s %9s  %s" $sram [value $setup] [value $hold] $gate]
  }
}

puts "\nsram_report: clock leads at $corner, in ps"
puts [format "%-8s %9s %9s %9s %9s %10s %10s" sram registers sram_clk mean earliest lead_mean lead_early]
foreach row $lead_rows {
  lassign $row sram count memory mean earliest lead_mean lead_earliest
  puts [format "%-8s %9d %9.1f %9.1f %9.1f %10.1f %10.1f" $sram $count $memory $mean $earliest $lead_mean $lead_earliest]
}

puts ""
foreach kind {addr_in_setup addr_in_hold ce_in_setup ce_in_hold we_in_setup we_in_hold wd_in_setup wd_in_hold
              read_setup read_hold gate_enable_setup gate_enable_hold lead_mean_min lead_mean_max lead_earliest_min} {
  if {[dict exists $worst $kind]} {
    puts [format "FIGURE sram_%s_%s_ps %.1f" $kind $corner_name [dict get $worst $kind]]
  } elseif {[string match gate_* $kind] && !$gated} {
    puts "sram_report: no SRAM clock gates, so sram_${kind}_${corner_name}_ps is absent"
  } else {
    fail "no value for sram_${kind}_${corner_name}_ps"
  }
}

if {$failures} {
  puts "sram_report: FAIL at $corner"
  exit 1
}
puts "sram_report: PASS at $corner"
