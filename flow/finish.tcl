# Finishing

source [file dirname [info script]]/settings.tcl

# Views, modes and corners
set ::clock_tree_built 1
set route_db $layout_dir/5_route.odb
if {[info exists ::env(FINISH_FROM)] && $::env(FINISH_FROM) ne ""} {
  set route_db $::env(FINISH_FROM)
}
read_scenes $route_db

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
extract_routed_block $layout_dir/6_final.spef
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
