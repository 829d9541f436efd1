# Finishing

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
set route_db $layout_dir/5_route.odb
if {[info exists ::env(FINISH_FROM)] && $::env(FINISH_FROM) ne ""} {
  set route_db $::env(FINISH_FROM)
}
read_db $route_db

# Modes and corners
set ::clock_tree_built 1
set shift_sdc_file [design_path LAYOUT_SHIFT_SDC constraints/dgr_shift.sdc]
read_sdc -mode func $sdc_file
read_sdc -mode shift $shift_sdc_file
foreach mode {func shift} {
  define_scene ${mode}_ss -mode $mode -liberty $slow_libraries
  define_scene ${mode}_ff -mode $mode -liberty $fast_libraries
}
# A clock gate whose SE pin is held at 1 passes no clock edge in the timer, so every gated register
# would go untimed in shift. Leave scan_en free here, as in repair.
set_mode shift
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_mode func
set_propagated_clock [all_clocks]
apply_layer_settings

# Fill every row
# Plain fillers only: decap cells dropped in after routing can break spacing to the wires.
set fillers {}
foreach vt {L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# Count the empty sites left
set block [ord::get_db_block]
set row_sites 0
foreach row [$block getRows] {
  incr row_sites [$row getSiteCount]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set filled_sites 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  incr filled_sites [expr {[$master getWidth] / $site_width}]
}
puts "rows hold $row_sites sites, cells and fill take $filled_sites"

# Save before extraction
# Extraction drops the router's patches from the database, so the final DEF comes first.
save_stage 6_final
write_verilog -remove_cells $fillers $layout_dir/6_final.v

# Extract
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/6_final.spef
foreach scene {func_ss func_ff shift_ss shift_ff} {
  read_spef -corner $scene $layout_dir/6_final.spef
}

# Report each mode and corner
foreach scene {func_ss func_ff shift_ss shift_ff} {
  set report $layout_dir/6_timing_$scene.rpt
  report_checks -path_delay max -scenes $scene -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} > $report
  report_checks -path_delay min -scenes $scene -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  puts "== $scene, paths in $report"
  report_checks -path_delay min_max -scenes $scene -format slack_only
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew -setup
report_clock_skew -hold
report_design_area
