# Synthesis of dgr with gatesyn
#   gatesyn tools/synth.tcl OUT_DIR THREADS LANES SDC "LIBERTY FILES" SOURCES..

lassign $argv out_dir threads lanes sdc libs
set sources [lrange $argv 5 end]
file mkdir $out_dir
set_thread_count $threads

# Read the libraries in the order given, since the first sets the units.
foreach lib $libs {
  read_liberty $lib
}

# Bar the cells that the layout flow bars, then every register but the rising-edge QN flops.
# DFFHQx4 has no scan twin, scan flops are swapped in after the floorplan, and latches are refused.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL*}

# sources
read_rtl -top dgr -parameter LANES=$lanes {*}$sources

# registers keep their names, values and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops

# constraints
read_sdc -read_dir /opt/signoff $sdc

# Keep every instantiated clock gate, also one whose enable is constant.
set gates {}
foreach gate_cell {ICGx1_ASAP7_75t_L ICGx4_ASAP7_75t_L} {
  lappend gates {*}[get_cells -hierarchical -filter "ref_name == $gate_cell" *]
}
puts "synth: [llength $gates] clock gates in the source"
set_dont_touch $gates

# Aim 5 % beyond the derate of the constraints, to leave room for placement.
set_layout_estimate -figures {derate 0.05}

# build
synthesize -stages $out_dir/stages
report_results
write_netlist $out_dir/dgr.v
write_register_record $out_dir/registers.tsv

# reports
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 10 -digits 1 > $out_dir/setup.txt
report_estimate -path_count 4 > $out_dir/estimate.txt

# Count cells by kind and Vt from the cell report, and refuse a latch or too many SLVT cells.
set counts [dict create cells 0 area 0.0 macro_area 0.0 flops 0 clock_gates 0 buffers 0 inverters 0 latches 0 macros 0 lvt 0 slvt 0 other_vt 0]
set usage [open $out_dir/cells.txt]
foreach line [split [read $usage] "\n"] {
  if {[scan $line " %d %f %s %s" number area master extra] != 3 || $master eq "cells"} continue
  dict incr counts cells $number
  dict set counts area [expr {[dict get $counts area] + $area}]
  switch -glob -- $master {
    fakeram*      { dict incr counts macros $number; dict set counts macro_area $area }
    DFF*          { dict incr counts flops $number }
    ICG*          { dict incr counts clock_gates $number }
    DHL* - DLL*   { dict incr counts latches $number }
    BUF* - HB*    { dict incr counts buffers $number }
    INV*          { dict incr counts inverters $number }
  }
  switch -glob -- $master {
    fakeram*       {}
    *_ASAP7_75t_L  { dict incr counts lvt $number }
    *_ASAP7_75t_SL { dict incr counts slvt $number }
    default        { dict incr counts other_vt $number }
  }
}
close $usage
set standard [expr {[dict get $counts cells] - [dict get $counts macros]}]
set slvt_pct [expr {100.0 * [dict get $counts slvt] / max(1, $standard)}]
set summary [open $out_dir/summary.txt w]
dict for {name value} $counts {
  if {[string match *area $name]} { set value [format %.1f $value] }
  puts $summary [format "%-12s %s" $name $value]
}
puts $summary [format "%-12s %.1f" slvt_pct $slvt_pct]
puts $summary [format "%-12s %.1f" wns_ps [worst_slack -max]]
close $summary
puts "synth: [dict get $counts cells] cells, [format %.1f [dict get $counts area]] um2, [dict get $counts flops] flops, [dict get $counts clock_gates] clock gates, [dict get $counts buffers] buffers, SLVT [format %.1f $slvt_pct] %"

if {[dict get $counts latches] > 0} {
  error "synth: [dict get $counts latches] latches in the netlist"
}
if {[dict get $counts other_vt] > 0} {
  error "synth: [dict get $counts other_vt] cells outside LVT and SLVT"
}
if {$slvt_pct > 35.0} {
  error "synth: SLVT cells are [format %.1f $slvt_pct] % of the cells, over 35 %"
}
