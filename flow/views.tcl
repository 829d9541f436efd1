# Hand-off views

source [file dirname [info script]]/settings.tcl

set views_dir [design_path VIEWS_DIR build/views]
file mkdir $views_dir
set corner SS
if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
}
set corner_name [string tolower $corner]

# Read one corner
# Each session loads a single corner. With several loaded, the fast model takes the slow
# clock-to-output and hides hold at the top.
read_views $corner
read_db $layout_dir/6_final.odb

# Drop the driving cells
# A model counts the clock port's driving cell into every arc, so the constraints for the views
# leave set_driving_cell out. The chip's own drivers time the ports there.
set constraints [open $sdc_file]
set lines [split [read $constraints] \n]
close $constraints
set view_sdc $views_dir/dgr_func_undriven.sdc
set constraints [open $view_sdc w]
foreach line $lines {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $constraints $line
  }
}
close $constraints
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $layout_dir/6_final.spef

# Write the timing model
write_timing_model -library_name dgr_$corner_name $views_dir/dgr_$corner_name.lib
puts "wrote $views_dir/dgr_$corner_name.lib"

# Write the abstract and the netlist once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/dgr.lef
  set physical_cells {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
        lappend physical_cells [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_cells $views_dir/dgr.v
  puts "wrote $views_dir/dgr.lef and $views_dir/dgr.v"
}
file delete $view_sdc
