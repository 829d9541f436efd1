# Routing

source [file dirname [info script]]/settings.tcl

# Views, modes and corners
# The tree stands, so the constraints take their port budgets from its mean arrival.
set ::clock_tree_built 1
read_scenes $layout_dir/4_cts.odb

# Route globally
# M2 and M3 keep spare tracks for the way into the cells' pins, which crowds them first.
foreach {layers adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
# Keep the first route's layer usage and tightest area, and the overflow markers if any remain.
# The command is built as a list, because the body of tee is not substituted.
set overflow_report $layout_dir/5_route_overflow.rpt
file delete $overflow_report
tee -file $layout_dir/5_route_congestion.rpt [list global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $overflow_report]

# Report the corridor over bank 3 and the tightest window by layer and net class
source $repository_dir/scripts/route_corridor.tcl

# Stop on overflow
# Detailed routing starts only from a global route without overflow, read from the total of the
# route's final congestion report.
set report [open $layout_dir/5_route_congestion.rpt]
set overflow ""
foreach line [split [read $report] "\n"] {
  regexp {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> overflow
}
close $report
if {$overflow eq ""} {
  error "global route: no congestion total in $layout_dir/5_route_congestion.rpt"
}
if {$overflow > 0} {
  error "global route: $overflow tracks of overflow remain (see $overflow_report), detailed routing is not started"
}
puts "global route: no overflow"

# Write one chunk of a PNG file
proc png_chunk {type data} {
  set body $type$data
  return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}

# Draw the route demand of each gcell
# Each net's wire guides take one track in every gcell that they cross, once a layer; the guides of
# a single gcell are only via landings and are left out. The picture gives the sum over the signal
# layers against their tracks, blue for empty, yellow at half and red when full.
proc write_congestion_image {guide_file image_file} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set die [$block getDieArea]
  set cell_size 0
  set nets {}
  set stream [open $guide_file]
  while {[gets $stream line] >= 0} {
    if {[llength $line] == 5} {
      lassign $line x1 y1 x2 y2 layer
      lappend boxes $x1 $y1 $x2 $y2 $layer
      set side [expr {min($x2 - $x1, $y2 - $y1)}]
      if {$cell_size == 0 || $side < $cell_size} {
        set cell_size $side
      }
    } elseif {$line eq ")"} {
      lappend nets $boxes
    } elseif {$line eq "("} {
      set boxes {}
    }
  }
  close $stream
  set columns [expr {int(ceil(double([$die dx]) / $cell_size))}]
  set lines [expr {int(ceil(double([$die dy]) / $cell_size))}]
  set capacity 0.0
  set tracks [dict create]
  foreach name {M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $name]
    set per_cell [expr {double($cell_size) / [$layer getPitch]}]
    dict set tracks $name $per_cell
    set capacity [expr {$capacity + $per_cell}]
  }
  array set demand {}
  foreach boxes $nets {
    array unset taken
    foreach {x1 y1 x2 y2 layer} $boxes {
      if {![dict exists $tracks $layer] || max($x2 - $x1, $y2 - $y1) <= $cell_size} continue
      for {set column [expr {$x1 / $cell_size}]} {$column < $x2 / $cell_size} {incr column} {
        for {set line [expr {$y1 / $cell_size}]} {$line < $y2 / $cell_size} {incr line} {
          if {![info exists taken($column,$line,$layer)]} {
            set taken($column,$line,$layer) 1
            incr demand($column,$line)
          }
        }
      }
    }
  }
  set scale [expr {max(1, 640 / $columns)}]
  set rows {}
  for {set line [expr {$lines - 1}]} {$line >= 0} {incr line -1} {
    set row \x00
    for {set column 0} {$column < $columns} {incr column} {
      set used [expr {[info exists demand($column,$line)] ? $demand($column,$line) / $capacity : 0.0}]
      set used [expr {min(1.0, $used)}]
      set red [expr {int(255 * min(1.0, 2 * $used))}]
      set green [expr {int(255 * (1 - abs(2 * $used - 1)))}]
      set blue [expr {int(255 * max(0.0, 1 - 2 * $used))}]
      append row [string repeat [binary format ccc $red $green $blue] $scale]
    }
    append rows [string repeat $row $scale]
  }
  set header [binary format IIccccc [expr {$columns * $scale}] [expr {$lines * $scale}] 8 2 0 0 0]
  set image [open $image_file wb]
  puts -nonewline $image "\x89PNG\r\n\x1a\n"
  puts -nonewline $image [png_chunk IHDR $header]
  puts -nonewline $image [png_chunk IDAT [zlib compress $rows]]
  puts -nonewline $image [png_chunk IEND ""]
  close $image
  puts "wrote $image_file, $columns x $lines gcells of [expr {double($cell_size) / [$block getDbUnitsPerMicron]}] um"
}
write_guides $layout_dir/5_route_first.guide
write_congestion_image $layout_dir/5_route_first.guide $layout_dir/5_route_congestion.png
file delete $layout_dir/5_route_first.guide

# Time the global routes
estimate_parasitics -global_routing
read_constraints_again
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on global routes
set setup_margin 5
set hold_margin 10
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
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
