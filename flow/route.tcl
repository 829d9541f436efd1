# Routing

source [file dirname [info script]]/settings.tcl

# Views at both corners
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
# The SRAM's one typical view serves both corners, so it is read once.
set libraries {}
foreach library [concat $slow_libraries $fast_libraries] {
  if {$library ni $libraries} {
    lappend libraries $library
    read_liberty $library
  }
}
read_db $layout_dir/4_cts.odb

# Modes and corners
# The tree stands, so the constraints take their port budgets from its mean arrival.
set ::clock_tree_built 1
set shift_sdc_file [design_path LAYOUT_SHIFT_SDC constraints/dgr_shift.sdc]
read_sdc -mode func $sdc_file
read_sdc -mode shift $shift_sdc_file
foreach mode {func shift} {
  define_scene ${mode}_ss -mode $mode -liberty $slow_libraries
  define_scene ${mode}_ff -mode $mode -liberty $fast_libraries
}
# A clock gate whose SE pin is held at 1 passes no clock edge in the timer, so every gated register
# would go untimed in shift. Leave scan_en free here to give the shift paths their hold repair.
set_mode shift
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_mode func
set_propagated_clock [all_clocks]
apply_layer_settings

# Route globally
# M1 and M2 carry the cells' pins and rails, so they keep most of their tracks for pin access.
# The bank array blocks M1 to M4 over a third of the core, which crowds M5 and M6 beside it.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2
# Keep the first route's layer usage and tightest area, and the overflow markers if any remain.
tee -file $layout_dir/5_route_congestion.rpt {
  global_route -congestion_iterations 100 -verbose \
    -congestion_report_file $layout_dir/5_route_overflow.rpt
}
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on global routes
set setup_margin 5
set hold_margin 10
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair antennas
# The kit's technology LEF states no antenna rules and the library has no diode cell, so the
# check normally finds nothing, and metal bridges would be the only cure.
if {[check_antennas] > 0} {
  repair_antennas -jumper_only
  check_antennas
}

# Route in detail
detailed_route -output_drc $layout_dir/5_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas

# Report
estimate_parasitics -global_routing
foreach scene {func_ss func_ff shift_ss shift_ff} {
  puts "== $scene"
  report_checks -path_delay max -scenes $scene -format end -group_path_count 3
  report_checks -path_delay min -scenes $scene -format end -group_path_count 3
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

save_stage 5_route
