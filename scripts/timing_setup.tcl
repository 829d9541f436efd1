# Timing setup of a routed block

source [file dirname [info script]]/../flow/settings.tcl

# Check the timing inputs
proc check_timing_inputs {check} {
  foreach variable {TIMING_DEF TIMING_SPEF TIMING_SDC} {
    if {![info exists ::env($variable)]} {
      puts "$check: FAIL, $variable is not set"
      exit 1
    }
    # An empty TIMING_SPEF times the cells alone, for the small test cases
    if {$variable eq "TIMING_SPEF" && $::env($variable) eq ""} {
      puts "$check: no parasitics, wires are not timed"
      continue
    }
    if {![file exists $::env($variable)]} {
      puts "$check: FAIL, $variable names no file"
      exit 1
    }
  }
}

# Read the block at one corner
# Every Vt flavour is read, so that a cell of any flavour is timed.
proc read_timed_block {check corner} {
  read_lef $::tech_lef
  foreach flavour {L R SL SRAM} {
    read_lef $::lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach lef $::macro_lefs {
    read_lef $lef
  }
  foreach library [corner_libraries $corner] {
    read_liberty $library
    foreach flavour {RVT SRAM} {
      set other [string map [list _LVT_ _${flavour}_] $library]
      if {$other ne $library && [file exists $other]} {
        read_liberty $other
      }
    }
  }
  puts "$check: reading $::env(TIMING_DEF) at $corner"
  read_def $::env(TIMING_DEF)
  set spef_file $::env(TIMING_SPEF)
  if {$spef_file ne ""} {
    read_spef $spef_file
  }
  set ::clock_tree_built 1
  read_sdc $::env(TIMING_SDC)
  set_propagated_clock [all_clocks]
  # Read the parasitics again, because the SDC's loads came after the first read.
  if {$spef_file ne ""} {
    read_spef $spef_file
  }
}
