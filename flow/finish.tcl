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

# Save
save_stage 6_final
write_verilog -remove_cells $fillers $layout_dir/6_final.v
report_design_area
