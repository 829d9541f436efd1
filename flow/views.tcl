# Hand-off views

source [file dirname [info script]]/settings.tcl

set views_dir [design_path VIEWS_DIR build/views]
file mkdir $views_dir
set views_db [design_path VIEWS_DB build/layout/6_eco.odb]
set corner SS
if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
}
set corner_name [string tolower $corner]

# Drop the writer's header
# The first line names the writing tool with its version and build, which would make the
# committed views differ after every tool update even where no figure moved.
proc drop_header {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {[regexp {^[^\n]*generated-by:[^\n]*\n} $text header]} {
    set stream [open $file w]
    puts -nonewline $stream [string range $text [string length $header] end]
    close $stream
  }
}

# Read one corner
# Each session loads a single corner. With several loaded, the fast model takes the slow
# clock-to-output and hides hold at the top.
read_views $corner
puts "views: reading $views_db at $corner"
read_db $views_db

# Write the abstract and the netlist once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/dgr.lef
  drop_header $views_dir/dgr.lef
  set physical_cells {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
        lappend physical_cells [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_cells $views_dir/dgr.v
  puts "views: wrote $views_dir/dgr.lef and $views_dir/dgr.v"
}

# Read the parasitics
# The kit's rules hold one process corner, so both corners read the stage's one extraction.
set spef_file [design_path VIEW_SPEF build/layout/6_eco.spef]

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

# Time the block
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
file delete $view_sdc

# Time the block as sign-off does
# The tool include names the timer's settings that make the model agree with sign-off's flat
# timing. Without them the models were seen to differ from it by up to 10.6 ps.
if {![info exists ::env(VIEW_TIMING_TCL)] || ![file exists $::env(VIEW_TIMING_TCL)]} {
  puts "views: VIEW_TIMING_TCL names no file"
  exit 1
}
source $::env(VIEW_TIMING_TCL)

# Write the timing model
write_timing_model -library_name dgr_$corner_name $views_dir/dgr_$corner_name.lib
drop_header $views_dir/dgr_$corner_name.lib
puts "views: wrote $views_dir/dgr_$corner_name.lib"
