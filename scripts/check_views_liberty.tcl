# Liberty view against flat timing

source [file dirname [info script]]/timing_setup.tcl

proc fail {message} {
  puts "views_liberty: FAIL, $message"
  exit 1
}

proc setting {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
  return $::env($variable)
}

set side [setting LIBERTY_CHECK_SIDE]
set corner [setting TIMING_CORNER]
set work_dir [setting LIBERTY_CHECK_DIR]
file mkdir $work_dir
set flat_file $work_dir/flat_[string tolower $corner].txt
set top_sdc $work_dir/top_[string tolower $corner].sdc

# Port groups
# Each group is compared by direction, its inputs and its outputs apart.
set port_groups {
  requests req_*
  results res_*
  "load stream" ld_*
  "register port" reg_*
  resets *rst_n
  scan scan_*
}

# Worst setup and hold slack of the paths from or to some ports
proc worst_slack {ports direction delay} {
  if {![llength $ports]} {
    return ""
  }
  if {$direction eq "in"} {
    set paths [find_timing_paths -from $ports -path_delay $delay -group_path_count 1]
  } else {
    set paths [find_timing_paths -to $ports -path_delay $delay -group_path_count 1]
  }
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst ne ""} {
    set worst [format %.1f $worst]
  }
  return $worst
}

proc group_ports {pattern direction} {
  set ports [get_ports -quiet $pattern]
  if {$direction eq "in"} {
    return [filter_ports $ports input]
  }
  return [filter_ports $ports output]
}

proc filter_ports {ports direction} {
  set found {}
  foreach port $ports {
    if {[get_property $port direction] eq $direction} {
      lappend found $port
    }
  }
  return $found
}

if {$side eq "flat"} {
  check_timing_inputs views_liberty
  read_timed_block views_liberty $corner

  # Find the reference of each clock
  # The port delays count from the clock arrival at one register near the mean, late for the
  # max delays and early for the min delays. The top takes those arrivals as plain numbers,
  # which delay an input and advance the capture of an output.
  set references {}
  foreach clock [all_clocks] {
    set words [at_mean_arrival [get_name $clock]]
    set at [lsearch $words -reference_pin]
    if {$at < 0} {
      fail "clock [get_name $clock] has no reference register"
    }
    set pin [lindex $words $at+1]
    set pin_name [get_full_name $pin]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    dict set references $pin_name [list $early $late]
    puts [format "views_liberty: %s counts from %s, early %.1f ps, late %.1f ps" \
      [get_name $clock] $pin_name $early $late]
  }

  # Write the constraints of the test top
  # Port delays lose their reference pin and gain its arrival. Exceptions name the block's own
  # cells, so they are left out, and drivers and loads come from the limits.
  set written $work_dir/flat_[string tolower $corner].sdc
  write_sdc -no_timestamp $written
  set stream [open $written]
  set text [string map [list "\\\n" " "] [read $stream]]
  close $stream
  set top [open $top_sdc w]
  set delayed_ports {}
  foreach line [split $text \n] {
    set command [lindex [split [string trim $line]] 0]
    switch -- $command {
      create_clock - set_clock_uncertainty - set_propagated_clock - set_case_analysis {
        puts $top $line
      }
      set_timing_derate {
        if {![string match {*get_lib_cells*} $line]} {
          puts $top $line
        }
      }
      set_input_delay - set_output_delay {
        if {![regexp {^(\S+) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line -> \
                command value head pin_name tail]} {
          puts $top $line
          continue
        }
        lassign [dict get $references $pin_name] early late
        set offset [expr {[string match {*-max*} $line] ? $late : $early}]
        if {$command eq "set_output_delay"} {
          set offset [expr {-$offset}]
        }
        puts $top [format "%s %.4f %s %s" $command [expr {$value + $offset}] $head $tail]
        if {[regexp {\[get_ports \{([^\}]+)\}\]} $tail -> port]} {
          lappend delayed_ports $port
        }
      }
    }
  }
  close $top

  # Time each group of the flat block
  set result [open $flat_file w]
  dict for {group pattern} $port_groups {
    foreach direction {in out} {
      set ports [group_ports $pattern $direction]
      if {![llength $ports]} continue
      set delayed 0
      foreach port $ports {
        if {[get_full_name $port] in $delayed_ports} {
          set delayed 1
        }
      }
      set setup [worst_slack $ports $direction max]
      set hold [worst_slack $ports $direction min]
      puts $result [list $group $direction $delayed $setup $hold]
      puts "views_liberty: flat $corner $group $direction setup $setup hold $hold"
    }
  }

  # List the port paths through an SRAM
  # The SRAM has a typical view only, so any port arc that passes through it is an estimate.
  set sram_pins [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x64" *]]
  set through_sram [concat \
    [find_timing_paths -from [all_inputs] -through $sram_pins -path_delay min_max -group_path_count 10] \
    [find_timing_paths -to [all_outputs] -through $sram_pins -path_delay min_max -group_path_count 10]]
  foreach path $through_sram {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $result [list sram $start $end]
    puts "views_liberty: $start to $end passes through an SRAM"
  }
  puts "views_liberty: [llength $through_sram] port paths pass through an SRAM"
  close $result
  exit 0
}

# Read the model at one corner
set tolerance [setting LIBERTY_TOLERANCE_PS]
set view_lef [setting VIEWS_LEF]
set view_lib [setting VIEWS_LIB]
set limit_files [setting PORT_LIMITS]
foreach file [list $view_lef $view_lib $flat_file $top_sdc {*}$limit_files] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_lef $view_lef
foreach library [corner_libraries $corner] {
  read_liberty $library
}
read_liberty $view_lib

# Write the test top from the abstract's pins
set master [[ord::get_db] findMaster dgr]
if {$master eq "NULL"} {
  fail "$view_lef has no macro dgr"
}
set widths {}
set directions {}
foreach terminal [$master getMTerms] {
  if {[$terminal getSigType] in {POWER GROUND}} continue
  set name [$terminal getName]
  set bit -1
  regexp {^(.+)\[(\d+)\]$} $name -> name bit
  dict set directions $name [string tolower [$terminal getIoType]]
  if {![dict exists $widths $name] || $bit + 1 > [dict get $widths $name]} {
    dict set widths $name [expr {$bit + 1}]
  }
}
set top_file $work_dir/dgr_views_top.v
set stream [open $top_file w]
puts $stream "module dgr_views_top ([join [dict keys $widths] {, }]);"
dict for {name width} $widths {
  set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
  puts $stream "  [dict get $directions $name] $range$name;"
}
set connections [lmap name [dict keys $widths] { string cat . $name ( $name ) }]
puts $stream "  dgr u_dgr ([join $connections {, }]);"
puts $stream "endmodule"
close $stream
puts "views_liberty: test top with [dict size $widths] ports through $view_lib"
read_verilog $top_file
link_design dgr_views_top

# Apply the block's budgets
read_sdc $top_sdc

# Read the drivers and loads of the limits
# Each [[timing.port]] table of the func mode, or of every mode, names a driving cell and a load.
proc port_tables {file} {
  set tables {}
  set inside 0
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    set line [string trim $line]
    if {[string match {\[*} $line]} {
      if {$inside} {
        lappend tables $current
      }
      set inside [expr {$line eq {[[timing.port]]}}]
      set current {}
      continue
    }
    if {!$inside || ![regexp {^(\w+)\s*=\s*(.*)$} $line -> key value]} continue
    dict set current $key [string map {\" "" \[ "" \] "" , " "} $value]
  }
  close $stream
  if {$inside} {
    lappend tables $current
  }
  return $tables
}

set driven_ports {}
foreach file $limit_files {
  foreach table [port_tables $file] {
    if {[dict exists $table modes] && "func" ni [dict get $table modes]} continue
    if {![dict exists $table driver] || ![dict exists $table load_ff]} continue
    set ports [get_ports -quiet [dict get $table name]]
    set inputs [filter_ports $ports input]
    set driver [dict get $table driver]
    set driver_pin [lindex [get_lib_pins -filter "direction == output" */$driver/*] 0]
    if {[llength $inputs]} {
      set_driving_cell -lib_cell $driver -pin [get_name $driver_pin] $inputs
    }
    if {[llength $ports]} {
      set_load [dict get $table load_ff] $ports
    }
    foreach port $ports {
      dict set driven_ports [get_full_name $port] 1
    }
  }
}
puts "views_liberty: drivers and loads of the limits on [dict size $driven_ports] ports"

# Compare each group with the flat block
set stream [open $flat_file]
set flat_rows [split [string trim [read $stream]] \n]
close $stream
set failures 0
set sram_paths 0
puts [format "%-14s %-4s %9s %9s %7s %9s %9s %7s" group dir "setup" "model" diff "hold" "model" diff]
foreach row $flat_rows {
  if {[lindex $row 0] eq "sram"} {
    incr sram_paths
    continue
  }
  lassign $row group direction delayed flat_setup flat_hold
  set ports [group_ports [dict get $port_groups $group] $direction]
  set model_setup [worst_slack $ports $direction max]
  set model_hold [worst_slack $ports $direction min]
  set line [format "%-14s %-4s" $group $direction]
  set notes {}
  foreach flat [list $flat_setup $flat_hold] model [list $model_setup $model_hold] {
    if {$flat eq "" && $model eq ""} {
      append line [format " %9s %9s %7s" - - -]
      continue
    }
    if {$flat eq "" || $model eq ""} {
      append line [format " %9s %9s %7s" [expr {$flat eq "" ? "-" : $flat}] \
        [expr {$model eq "" ? "-" : $model}] -]
      if {$delayed} {
        lappend notes "timed in one only"
        incr failures
      } else {
        lappend notes "bound by path exceptions alone, which the model leaves out"
      }
      continue
    }
    set difference [expr {$model - $flat}]
    append line [format " %9.1f %9.1f %+7.1f" $flat $model $difference]
    if {abs($difference) > $tolerance} {
      lappend notes "beyond $tolerance ps"
      incr failures
    }
  }
  puts "$line[expr {[llength $notes] ? "  ([join [lsort -unique $notes] {, }])" : ""}]"
}
puts "views_liberty: $sram_paths port paths of the flat block pass through an SRAM"

if {$failures} {
  fail "$failures figures of $corner differ from the flat block by more than $tolerance ps"
}
puts "views_liberty: PASS, every port group at $corner within $tolerance ps of the flat block"
