# Estimate against extraction

source [file dirname [info script]]/../flow/settings.tcl

foreach variable {RC_DB RC_SPEF RC_CORNER RC_OUT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "rc_correlation: FAIL, $variable is not set"
    exit 1
  }
}
foreach variable {RC_DB RC_SPEF} {
  if {![file exists $::env($variable)]} {
    puts "rc_correlation: FAIL, $variable names no file"
    exit 1
  }
}
set corner $::env(RC_CORNER)
set out_dir [file normalize $::env(RC_OUT)]
file mkdir $out_dir

# Read the routed block at one corner
read_views $corner
read_db $::env(RC_DB)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
apply_layer_settings
if {[info exists ::env(RC_LAYER_SCRIPT)] && $::env(RC_LAYER_SCRIPT) ne ""} {
  source $::env(RC_LAYER_SCRIPT)
}

# Find the registers at the ports
# The walk passes buffers and inverters, as repair and the scan flops' outputs put them there.
proc port_register_pins {} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
      set pending [lassign $pending net]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$forward != [$iterm isInputSignal]} continue
        if {[regexp {^(BUF|INV|HB)} $master]} {
          foreach other [$inst getITerms] {
            if {$other ne $iterm && [$other getNet] ne "NULL" &&
                ($forward ? [$other isOutputSignal] : [$other isInputSignal])} {
              lappend pending [$other getNet]
            }
          }
        } elseif {[$inst findITerm CLK] ne "NULL" && ![string match ICG* $master]} {
          if {$forward} {
            lappend found [$inst getName]/[[$iterm getMTerm] getName]
          } else {
            lappend found [$bterm getName]
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}
set stream [open $out_dir/port_endpoints.txt w]
puts $stream [join [port_register_pins] \n]
close $stream

# Write every endpoint's worst slack
proc write_endpoint_slacks {file} {
  foreach delay {max min} {
    with_output_to_variable text {
      report_checks -path_delay $delay -format end -group_path_count 200000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint -digits 2
    }
    set stream [open $file.$delay w]
    puts $stream $text
    close $stream
  }
}

# Time the global-route estimate
# The port budgets count from the registers' mean clock arrival, which the constraints take
# when they are read, so they are read again once the wires have values.
estimate_parasitics -global_routing
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing -spef_file $out_dir/estimate_$corner.spef
write_endpoint_slacks $out_dir/estimate_$corner
report_worst_slack -max
report_worst_slack -min

# Time the extraction
read_spef $::env(RC_SPEF)
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $::env(RC_SPEF)
write_endpoint_slacks $out_dir/extracted_$corner
report_worst_slack -max
report_worst_slack -min
puts "rc_correlation: endpoint slacks at $corner in $out_dir"
