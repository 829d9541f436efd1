# Power by workload phase, unit and kind

source [file dirname [info script]]/../flow/settings.tcl

proc fail {message} {
  puts "power_report: FAIL, $message"
  exit 1
}

# Check the inputs
foreach variable {POWER_DEF POWER_SPEF POWER_SDC POWER_VCD POWER_WINDOWS POWER_OUT POWER_PERIOD_NS
                  POWER_CORNER POWER_MACRO POWER_MACRO_MW POWER_SCOPE} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
}
foreach variable {POWER_DEF POWER_SPEF POWER_SDC POWER_VCD POWER_WINDOWS} {
  if {![file exists $::env($variable)]} {
    fail "$variable names no file: $::env($variable)"
  }
}
set macro_master $::env(POWER_MACRO)
set macro_allowance [expr {double($::env(POWER_MACRO_MW)) * 1e-3}]
set phases {kernel_load tile_load compute waiting}

# Read the phase windows
set tick_ps 0
set run_ticks 0
set handle [open $::env(POWER_WINDOWS)]
while {[gets $handle line] >= 0} {
  set fields [split $line]
  switch -- [lindex $fields 0] {
    tick_ps { set tick_ps [lindex $fields 1] }
    run {
      lassign [lrange $fields 2 4] run_ticks run_cycles dump_period
    }
    phase {
      lassign [lrange $fields 1 3] phase cycles ticks
      set phase_cycles($phase) $cycles
      set phase_ticks($phase) $ticks
    }
  }
}
close $handle
if {$tick_ps == 0 || $run_ticks == 0} {
  fail "$::env(POWER_WINDOWS) has no run line"
}
set sum_ticks_check 0
foreach phase $phases {
  if {[info exists phase_ticks($phase)]} {
    incr sum_ticks_check $phase_ticks($phase)
  }
}
set prefix [string range $::env(POWER_WINDOWS) 0 end-[string length windows.txt]]
foreach phase $phases {
  if {![info exists phase_ticks($phase)]} {
    fail "$::env(POWER_WINDOWS) has no phase $phase"
  }
  if {![file exists $prefix$phase.vcd]} {
    fail "no dump for phase $phase: $prefix$phase.vcd"
  }
}

# Read the block at the power corner
read_views $::env(POWER_CORNER)
puts "power_report: reading $::env(POWER_DEF) at $::env(POWER_CORNER)"
read_def $::env(POWER_DEF)
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(POWER_SPEF)

# Check the clock against the grade and the simulation
set sdc_period_ns [expr {[get_property [get_clocks clk] period] / 1000.0}]
set dump_period_ns [expr {$dump_period * $tick_ps / 1000.0}]
foreach {label period} [list SDC $sdc_period_ns simulation $dump_period_ns] {
  if {abs($period / $::env(POWER_PERIOD_NS) - 1.0) > 0.01} {
    fail "clk period of the $label is [format %.4f $period] ns, not the grade's $::env(POWER_PERIOD_NS) ns"
  }
}
puts "power_report: clk at [format %.4f $sdc_period_ns] ns in the SDC, [format %.4f $dump_period_ns] ns simulated"

# Sort instances into units
# Flat synthesis leaves most gates with bare numbers as names, so such a gate takes the unit
# that most of its loads have, and failing that the unit of its drivers.
set block [ord::get_db_block]
proc named_unit {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^u_engine\.(g_lane|g_bank)\[} $name -> group]} {
    return "u_engine.$group\[*\]"
  }
  if {[regexp {^u_engine\.(u_[a-z_]+)\.} $name -> unit]} {
    return "u_engine.$unit"
  }
  if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
    return $unit
  }
  if {[regexp {^(clkbuf|clkload|clknet)} $name]} {
    return "clock tree"
  }
  if {[regexp {^spare_} $name]} {
    return spares
  }
  if {[regexp {^scan_en_} $name]} {
    return "scan enable tree"
  }
  if {[regexp {^(ld_data_q|req_data_q)\[} $name] || [regexp {^[a-z_]+_q(\[[0-9]+\])?\$} $name]} {
    return "top"
  }
  return ""
}

set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" && [$master getType] ne "BLOCK"} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  lappend cells $inst
  set unit_of([$inst getName]) [named_unit [$inst getName]]
}
puts "power_report: [llength $cells] cells with power"

proc neighbours {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set output [$iterm isOutputSignal]
    if {($direction eq "loads") != $output} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && [$other isOutputSignal] != $output} {
        lappend found [[$other getInst] getName]
      }
    }
  }
  return $found
}

foreach direction {loads drivers} {
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst $cells {
      set name [$inst getName]
      if {$unit_of($name) ne ""} {
        continue
      }
      array unset votes
      foreach other [neighbours $inst $direction] {
        set unit $unit_of($other)
        if {$unit ne "" && $unit ne "clock tree" && $unit ne "spares" && $unit ne "scan enable tree"} {
          incr votes($unit)
        }
      }
      set best ""
      set most 0
      foreach unit [lsort [array names votes]] {
        if {$votes($unit) > $most} {
          set best $unit
          set most $votes($unit)
        }
      }
      if {$best ne ""} {
        set unit_of($name) $best
        set changed 1
      }
    }
  }
}
foreach inst $cells {
  if {$unit_of([$inst getName]) eq ""} {
    set unit_of([$inst getName]) top
  }
}

# Sort instances into kinds
set registers {}
foreach inst [all_registers -cells] {
  set register([get_full_name $inst]) 1
}
set macros {}
set standard {}
foreach inst $cells {
  set name [$inst getName]
  set sta_inst [sta::find_instance [string map {\\ {}} $name]]
  if {$sta_inst eq "NULL" || $sta_inst eq ""} {
    set sta_inst [sta::find_instance $name]
  }
  if {$sta_inst eq "NULL" || $sta_inst eq ""} {
    fail "no timing instance for $name"
  }
  set full [get_full_name $sta_inst]
  set unit_name($full) $unit_of($name)
  set master [[$inst getMaster] getName]
  if {$master eq $macro_master} {
    lappend macros $sta_inst
    continue
  }
  set kind logic
  if {[string match ICG* $master]} {
    set kind clock
  } else {
    foreach pin [get_pins -of_objects $sta_inst -filter "direction==output"] {
      if {[sta::is_clock $pin]} {
        set kind clock
        break
      }
    }
  }
  if {$kind eq "logic" && [info exists register($full)]} {
    set kind registers
  }
  set kind_of($full) $kind
  lappend standard $sta_inst
}
if {[llength $macros] == 0} {
  fail "no instance of $macro_master"
}
set macro_clock_pins {}
foreach inst $macros {
  lappend macro_clock_pins [get_pins -of_objects $inst -filter "name==clk"]
}

# Read the energy of one clk edge of the macro from its Liberty view. Both edge tables must be
# flat over slew, because the pin's slew is not looked up here.
set handle [open $::lib_dir/$macro_master.lib]
set liberty [read $handle]
close $handle
if {![regexp -indices {pin\s*\(\s*clk\s*\)} $liberty clock_pin_at]} {
  fail "no clk pin in $::lib_dir/$macro_master.lib"
}
set energies {}
foreach edge {rise_power fall_power} {
  set start [string first $edge $liberty [lindex $clock_pin_at 1]]
  set next_pin [string length $liberty]
  if {[regexp -indices -start [lindex $clock_pin_at 1] {\n\s*(pin|bus)\s*\(} $liberty next_at]} {
    set next_pin [lindex $next_at 0]
  }
  if {$start < 0 || $next_pin < $start
      || ![regexp -start $start {values\s*\(\s*"([^"]*)"} $liberty -> values]} {
    fail "no $edge of clk in $::lib_dir/$macro_master.lib"
  }
  set values [lsearch -all -inline -not [split [string map {, { }} $values]] {}]
  if {[tcl::mathfunc::max {*}$values] > 1.01 * [tcl::mathfunc::min {*}$values]} {
    fail "$edge of clk varies with slew in $::lib_dir/$macro_master.lib"
  }
  lappend energies [lindex $values 0]
}
# The energies are in pJ, and each edge is half of the pin's transitions.
set macro_clock_energy [expr {([lindex $energies 0] + [lindex $energies 1]) / 2.0 * 1e-12}]
puts "power_report: [format %.3f [expr {$macro_clock_energy * 1e12}]] pJ per clk edge of $macro_master"
puts "power_report: [llength $macros] macros, [llength $standard] standard cells"

# Power of the loaded activity by unit and kind
proc measure {label} {
  global macros standard unit_name kind_of macro_clock_pins macro_allowance power
  set scene [sta::cmd_scene]
  array unset power $label,*
  set power($label,total) 0.0
  global instance_rows
  foreach inst $standard {
    lassign [sta::instance_power $inst $scene] internal switching leakage total
    set full [get_full_name $inst]
    set unit $unit_name($full)
    if {$label eq "run"} {
      lappend instance_rows [join [list $full [get_property $inst ref_name] $unit $kind_of($full) \
        $internal $switching $leakage $total] \t]
    }
    set dynamic [expr {$internal + $switching}]
    foreach {kind value} [list $kind_of($full) $dynamic leakage $leakage] {
      set key $label,$unit,$kind
      if {![info exists power($key)]} { set power($key) 0.0 }
      set power($key) [expr {$power($key) + $value}]
      set power($label,total) [expr {$power($label,total) + $value}]
    }
  }
  foreach inst $macros {
    lassign [sta::instance_power $inst $scene] internal switching leakage total
    set full_power($inst) $total
    if {$label eq "run"} {
      lappend instance_rows [join [list [get_full_name $inst] [get_property $inst ref_name] \
        $unit_name([get_full_name $inst]) sram $internal $switching $leakage $total] \t]
    }
  }
  set design_total [lindex [sta::design_power $scene] 3]

  # Split each macro's clock pin from its other pins by the pin's activity, which counts
  # the stops of a gated clock, and the Liberty energy of each of its edges
  foreach inst $macros pin $macro_clock_pins {
    set unit $unit_name([get_full_name $inst])
    set density [lindex [get_property $pin activity] 0]
    set clock_pin [expr {$density * $::macro_clock_energy}]
    set other [expr {$full_power($inst) - $clock_pin}]
    if {$other < 0.0} {
      fail "$label: clock pin of [get_full_name $inst] takes more than the macro's power"
    }
    foreach {kind value} [list sram_clock $clock_pin sram_other $other sram_allowance $macro_allowance] {
      set key $label,$unit,$kind
      if {![info exists power($key)]} { set power($key) 0.0 }
      set power($key) [expr {$power($key) + $value}]
      set power($label,total) [expr {$power($label,total) + $value}]
    }
  }

  # Check the sum against the tool's own total
  set design $design_total
  set summed [expr {$power($label,total) - [llength $macros] * $macro_allowance}]
  if {$design <= 0.0 || abs($summed / $design - 1.0) > 0.001} {
    fail "$label: instances add up to [format %.4f [expr {$summed * 1e3}]] mW, the design to [format %.4f [expr {$design * 1e3}]] mW"
  }
  puts "power_report: $label [format %.3f [expr {$power($label,total) * 1e3}]] mW"
}

proc load_activity {label file} {
  puts "power_report: reading activity of $label from $file"
  read_vcd -scope $::env(POWER_SCOPE) $file
}

set instance_rows {}
load_activity run $::env(POWER_VCD)
measure run
file mkdir $::env(POWER_OUT)
set handle [open [file join $::env(POWER_OUT) instances.tsv] w]
puts $handle [join {instance cell unit kind internal_w switching_w leakage_w total_w} \t]
puts $handle [join $instance_rows \n]
close $handle
foreach phase $phases {
  load_activity $phase $prefix$phase.vcd
  measure $phase
}

# Tables
set kind_titles {sram_clock "SRAM clk" sram_allowance "SRAM allow" sram_other "SRAM other"
                 clock "clock tree" registers registers logic logic leakage leakage}
set units {}
foreach key [array names power run,*,*] {
  lappend units [lindex [split $key ,] 1]
}
set units [lsort -unique $units]

proc part {label unit kind} {
  global power
  if {[info exists power($label,$unit,$kind)]} {
    return $power($label,$unit,$kind)
  }
  return 0.0
}

proc mw {watts} {
  return [format %.3f [expr {$watts * 1e3}]]
}

proc figure_name {text} {
  return [string trim [regsub -all {[^a-z0-9]+} [string tolower $text] _] _]
}

set lines {}
set figures {}
lappend lines "Power at the workload, $::env(POWER_CORNER) corner, clk at $::env(POWER_PERIOD_NS) ns"
lappend lines "Block $::env(POWER_DEF)"
lappend lines "Parasitics $::env(POWER_SPEF)"
lappend lines "Activity $::env(POWER_VCD)"
lappend lines "Each of the [llength $macros] SRAMs carries an allowance of $::env(POWER_MACRO_MW) mW."
lappend lines ""

# Phases
set run_ns [expr {$run_ticks * $tick_ps / 1000.0}]
set run_energy [expr {$power(run,total) * $run_ns}]
lappend lines [format "%-12s %8s %8s %10s %10s %11s" phase cycles share% time_ns mean_mW energy_nJ]
set sum_cycles 0
set sum_ns 0.0
set sum_energy 0.0
foreach phase $phases {
  set ns [expr {$phase_ticks($phase) * $tick_ps / 1000.0}]
  set energy [expr {$power($phase,total) * $ns}]
  set share [expr {100.0 * $phase_cycles($phase) / $run_cycles}]
  lappend lines [format "%-12s %8d %8.1f %10.1f %10s %11.2f" $phase $phase_cycles($phase) $share $ns \
    [mw $power($phase,total)] $energy]
  lappend figures "phase_${phase}_cycles $phase_cycles($phase)" "phase_${phase}_share_pct [format %.1f $share]" \
    "phase_${phase}_mw [mw $power($phase,total)]" "phase_${phase}_energy_nj [format %.2f $energy]"
  incr sum_cycles $phase_cycles($phase)
  set sum_ns [expr {$sum_ns + $ns}]
  set sum_energy [expr {$sum_energy + $energy}]
}
set sum_error [expr {100.0 * ($sum_energy / $run_energy - 1.0)}]
lappend lines [format "%-12s %8d %8.1f %10.1f %10.3f %11.2f" "phases" $sum_cycles 100.0 $sum_ns \
  [expr {$sum_energy / $sum_ns * 1e3}] $sum_energy]
lappend lines [format "%-12s %8d %8.1f %10.1f %10s %11.2f" "whole run" $run_cycles 100.0 $run_ns \
  [mw $power(run,total)] $run_energy]
lappend lines "The phases' energy differs from the whole run's by [format %+.2f $sum_error] %."
lappend lines ""
lappend figures "power_mw [mw $power(run,total)]" "energy_nj [format %.2f $run_energy]" "run_ns [format %.1f $run_ns]" \
  "run_cycles $run_cycles" "phase_sum_error_pct [format %.2f $sum_error]"

# Phases by kind
set header [format "%-12s" phase]
foreach {kind title} $kind_titles {
  append header [format " %10s" $title]
}
lappend lines "$header [format %10s total]"
foreach label [concat $phases run] {
  set row [format "%-12s" [expr {$label eq "run" ? "whole run" : $label}]]
  foreach {kind title} $kind_titles {
    set sum 0.0
    foreach unit $units {
      set sum [expr {$sum + [part $label $unit $kind]}]
    }
    append row [format " %10s" [mw $sum]]
    if {$label eq "run"} {
      lappend figures "kind_${kind}_mw [mw $sum]"
    }
  }
  lappend lines "$row [format %10s [mw $power($label,total)]]"
}
lappend lines "Power in mW. SRAM clk is the internal power of the SRAMs' clk pins, SRAM other their"
lappend lines "leakage and other pins, and leakage that of the standard cells."
lappend lines ""

# Units by kind over the whole run
set header [format "%-26s" unit]
foreach {kind title} $kind_titles {
  append header [format " %10s" $title]
}
lappend lines "$header [format %10s total]"
set empty {}
foreach unit $units {
  set row [format "%-26s" $unit]
  set sum 0.0
  foreach {kind title} $kind_titles {
    set value [part run $unit $kind]
    set sum [expr {$sum + $value}]
    append row [format " %10s" [mw $value]]
  }
  lappend lines "$row [format %10s [mw $sum]]"
  lappend figures "unit_[figure_name $unit]_mw [mw $sum]"
  if {$sum <= 0.0} {
    lappend empty $unit
  }
}
lappend lines "Gates with numbered names are counted in the unit of most of their loads, else of their drivers."

# Write the report
file mkdir $::env(POWER_OUT)
set report [file join $::env(POWER_OUT) power_report.txt]
set handle [open $report w]
foreach line $lines {
  puts $handle $line
  puts $line
}
puts $handle ""
foreach figure $figures {
  puts $handle "FIGURE $figure"
  puts "FIGURE $figure"
}
close $handle
puts "power_report: wrote $report"

# Judge the report
set failures {}
foreach phase $phases {
  if {$power($phase,total) <= [llength $macros] * $macro_allowance} {
    lappend failures "phase $phase has no power beyond the allowance"
  }
}
if {[llength $empty]} {
  lappend failures "units with no power: [join $empty {, }]"
}
foreach {kind title} $kind_titles {
  set sum 0.0
  foreach unit $units {
    set sum [expr {$sum + [part run $unit $kind]}]
  }
  if {$sum <= 0.0} {
    lappend failures "no power of kind $title"
  }
}
if {$sum_ticks_check != $run_ticks} {
  lappend failures "phase windows cover $sum_ticks_check of $run_ticks ticks"
}
if {abs($sum_error) > 1.0} {
  lappend failures "phases add up to [format %+.2f $sum_error] % of the whole run's energy"
}
if {[llength $failures]} {
  fail [join $failures {; }]
}
puts "power_report: PASS, [mw $power(run,total)] mW over $run_cycles cycles, phases within [format %.2f [expr {abs($sum_error)}]] %"
