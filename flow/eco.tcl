# Timing ECO

source [file dirname [info script]]/settings.tcl

# Views, modes and corners
set ::clock_tree_built 1
read_scenes $layout_dir/6_final.odb
set scenes {func_ss func_ff shift_ss shift_ff}

# Read the extracted wires
set spef_file $layout_dir/6_final.spef
if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
  set spef_file $::env(ECO_SPEF)
}
foreach scene $scenes {
  read_spef -corner $scene $spef_file
}
read_constraints_again
report_worst_slack -max
report_worst_slack -min

# Take a snapshot of cells and nets
# A cell counts by its master and place, a net by the pins on it, so sizing, buffering, cloning,
# pin swaps and moves all show as a change.
proc layout_snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

# Repair the endpoints left
# Hold gets the margin that the earlier stages aimed at on estimates, now on extracted wires.
set setup_margin 0
set hold_margin 10
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
  set setup_margin $::env(ECO_SETUP_MARGIN)
}
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}
set block [ord::get_db_block]
remove_fillers
lassign [layout_snapshot $block] cells_before nets_before
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
lassign [layout_snapshot $block] cells_after nets_after

# Find the changed cells and nets
set touched_names [dict create]
dict for {name cell} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $cell} {
    dict set touched_names $name 1
  }
}
set touched_nets [dict create]
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched_nets $name 1
  }
}
dict for {name unused} $touched_names {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched_nets [$net getName] 1
    }
  }
}
puts "ECO: [dict size $touched_names] new, resized or moved cells, [dict size $touched_nets] changed nets"

# Legalize the touched cells alone
# Every other cell is locked for the legalizer, so routed cells stay where their wires are.
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $touched_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Reroute the changed nets
# Their old wires end short of the pins that they now have, or run to pins that they lost, so
# they are taken off and routed again from fresh guides.
dict for {name unused} $touched_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $layout_dir/6_eco_drc.rpt -droute_end_iter 64 -verbose 1

# Fill every row
set fillers {}
foreach vt {L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# Save before extraction
save_stage 6_eco
write_verilog -remove_cells $fillers $layout_dir/6_eco.v

# Report
# Changed nets are timed on estimates here. The extraction of the repaired block follows this
# stage, and the project's checks and sign-off time it.
foreach scene $scenes {
  puts "== $scene"
  report_checks -path_delay min_max -scenes $scene -format slack_only
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
