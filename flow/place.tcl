# Placement

source [file dirname [info script]]/settings.tcl

read_views SS
read_db $layout_dir/2_pdn.odb
read_sdc $sdc_file
apply_layer_settings

# Guide units where the grade's settings place them
if {[llength [info procs guide_units]]} {
  guide_units
}

# Pad the crossbar's select cells
# The crossbar's selects map onto OA331 and OA332 cells, seven and eight pins in five sites, and
# packed side by side they left M2 too few tracks for pin access in the first global route.
set_placement_padding -masters {OA331x1_ASAP7_75t_L OA331x1_ASAP7_75t_SL OA332x1_ASAP7_75t_L \
  OA332x1_ASAP7_75t_SL} -left 1 -right 1

# Place globally
# Cells swell where the estimated routes fill more than the target share of the tracks, so that
# the first global route is clean with some room to spare, not only with a lucky spare grid. The
# placer's own options, such as its seed, come from the tool settings.
set place_options {}
if {[info exists ::env(PLACE_ARGS)]} {
  set place_options $::env(PLACE_ARGS)
}
global_placement -timing_driven -routability_driven -density $place_density \
  -routability_target_rc_metric $routability_target {*}$place_options
if {[llength [info procs release_units]]} {
  release_units
}

# Add spare cells
# A layout built with SPARES=0 leaves them out, to measure what they cost.
set with_spares [expr {![info exists ::env(SPARES)] || $::env(SPARES) ne "0"}]
if {$with_spares} {
  source [file dirname [info script]]/spares.tcl
} else {
  puts "spares: left out, SPARES=0"
}

estimate_parasitics -placement
report_design_area

# Stitch scan chains
source [file dirname [info script]]/scan_stitch.tcl

# Buffer the ports
# Every switching port meets a buffer of its own, so the outside load and drive
# see one cell and the port registers keep their place.
buffer_ports -inputs -outputs

# Repair and legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
optimize_mirroring

# Hold the spares where they are
# A FIRM cell counts as fixed for every later legalization, so no stage moves a spare.
if {$with_spares} {
  set spare_count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      incr spare_count
    }
  }
  puts "spares: $spare_count cells held FIRM"
}

# Report
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 3_place
write_verilog $layout_dir/3_place.v
