# Metal-only change 1

source [file dirname [info script]]/settings.tcl

# Views, modes and corners
set ::clock_tree_built 1
read_scenes $layout_dir/6_eco.odb
set scenes {func_ss func_ff shift_ss shift_ff}
foreach scene $scenes {
  read_spef -corner $scene $layout_dir/6_eco.spef
}
read_constraints_again
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Read the patch and its cut nets
source [design_path ECO_PATCH eco/eco1_patch.tcl]
source [design_path ECO_CUT build/eco1/cut.tcl]

# Pin names of the spare functions
set spare_outputs {inv Y nand2 Y nor2 Y aoi21 Y oai21 Y xor2 Y ao22 Y buf Y delay Y flop QN}

# Find a base register by its name without the synthesis suffix
proc find_register {name} {
  set matches {}
  foreach inst [$::block getInsts] {
    # Bus indices may be escaped in the database
    set inst_name [string map {\\ ""} [$inst getName]]
    if {$inst_name eq $name || [string first "$name\$" $inst_name] == 0} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    error "ECO: register $name matches [llength $matches] cells"
  }
  return [lindex $matches 0]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_center {net} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    lassign [center [$iterm getInst]] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
    incr count
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Collect the nets of a tree of buffers below a net
proc tree_nets {net} {
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $nets
}

# Resolve the base inputs of every gate
# A tree input takes the buffered copy nearest to the gate, which is chosen below, so it is
# resolved after the gate's place is known.
set fixed_points [dict create]
foreach {name function inputs clock} $eco_gates {
  set points {}
  foreach {pin source} $inputs {
    lassign $source kind what port
    switch $kind {
      pin {
        set net [[[find_register $what] findITerm $port] getNet]
        dict set resolved $name $pin $net
        lappend points [center [find_register $what]]
      }
      dpin {
        set net [[[find_register $what] findITerm D] getNet]
        dict set resolved $name $pin $net
        lappend points [center [find_register $what]]
      }
      cut {
        set net [$block findNet $eco_cut_net($what)]
        if {$net eq "NULL"} {
          error "ECO: cut net $eco_cut_net($what) for $what is not in the base"
        }
        dict set resolved $name $pin $net
        lappend points [net_center $net]
      }
      tree {
        set root [[[find_register $what] findITerm $port] getNet]
        dict set trees $name $pin [tree_nets $root]
      }
      gate {}
      default {
        error "ECO: unknown input kind $kind of $name"
      }
    }
  }
  dict set fixed_points $name $points
}
foreach {register pin gate} $eco_rewires {
  dict lappend fixed_points $gate [center [find_register $register]]
}

# Estimate each gate's place
# A gate sits at the mean of its base pins and of the gates that it joins, found by a few rounds
# of averaging from the base pins alone.
set place [dict create]
foreach {name function inputs clock} $eco_gates {
  set points [dict get $fixed_points $name]
  if {[llength $points] == 0} {
    set points [list [list [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}] \
      [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]]]
  }
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  dict set place $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
set neighbours [dict create]
foreach {name function inputs clock} $eco_gates {
  foreach {pin source} $inputs {
    if {[lindex $source 0] eq "gate"} {
      dict lappend neighbours $name [lindex $source 1]
      dict lappend neighbours [lindex $source 1] $name
    }
  }
}
for {set round 0} {$round < 8} {incr round} {
  set next [dict create]
  foreach {name function inputs clock} $eco_gates {
    set points [dict get $fixed_points $name]
    if {[dict exists $neighbours $name]} {
      foreach other [dict get $neighbours $name] {
        lappend points [dict get $place $other]
      }
    }
    if {[llength $points] == 0} {
      dict set next $name [dict get $place $name]
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set next $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
  set place $next
}

# Find the clock root of a spare flop
proc flop_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {[string match *cfg_clk* [$net getName]]} {
    return cfg_clk
  }
  return clk
}

# List the free spares by function
set free [dict create]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![regexp {^spare_[a-z]+[0-9]+_([a-z0-9]+)$} [$inst getName] -> function]} continue
  if {$function eq "tielo"} continue
  set output [$inst findITerm [dict get $spare_outputs $function]]
  if {$function ne "flop" && [$output getNet] ne "NULL"} continue
  if {$function eq "flop"} {
    set function flop_[flop_clock $inst]
  }
  dict lappend free $function $inst
}

# Free a spare and its tie net for editing
# Spares are dont_touch so that no repair takes them; the change wires them by hand and holds
# them again afterwards.
set released {}
proc release_spare {inst} {
  lappend ::released $inst
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_* [$net getName]]} {
      $net setDoNotTouch 0
      lappend ::released $net
    }
  }
}

# Take the nearest free spare of a function
proc take_spare {function point} {
  set best {}
  set best_distance {}
  foreach inst [dict get $::free $function] {
    lassign [center $inst] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "ECO: no free spare $function left"
  }
  set list [dict get $::free $function]
  set index [lsearch -exact $list $best]
  dict set ::free $function [lreplace $list $index $index]
  return [list $best [expr {double($best_distance) / $::units}]]
}

# Take the wire snapshot of the base
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set box [$wire getBBox]
  return "[$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
set wires_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set wires_before [$net getName] [wire_signature $net]
  }
}

# Map the gates onto spares
global_route -start_incremental
set touched [dict create]
set cell_of [dict create]
set eco_gates_by_name [dict create]
foreach {name function inputs clock} $eco_gates {
  dict set eco_gates_by_name $name [list $function $inputs $clock]
}
set output_of [dict create]
puts "ECO: gate, function, spare, place (um), distance from its estimate (um)"
foreach {name function inputs clock} $eco_gates {
  set kind [expr {$function eq "flop" ? "flop_$clock" : $function}]
  lassign [take_spare $kind [dict get $place $name]] inst distance
  dict set cell_of $name $inst
  release_spare $inst
  lassign [center $inst] x y
  puts [format "ECO: %-14s %-6s %-24s %7.2f %7.2f %6.1f" $name $function [$inst getName] \
    [expr {double($x) / $units}] [expr {double($y) / $units}] $distance]
  set output [$inst findITerm [dict get $spare_outputs $function]]
  if {$function eq "flop"} {
    # The flop's output already carries its scan path.
    set net [$output getNet]
  } else {
    set net [odb::dbNet_create $block eco1_$name]
    $output connect $net
  }
  dict set output_of $name $net
  dict set touched [$net getName] 1
}

# Write which register of the patched RTL each flop carries
# The equivalence step pairs the registers of the two netlists by these names.
set stream [open $layout_dir/7_eco1_registers.txt w]
foreach {name register} $eco_registers {
  if {![dict exists $cell_of $name] || [lindex [dict get $eco_gates_by_name $name] 0] ne "flop"} {
    puts "ECO: $name carries $register, but it is no flop of the patch"
    exit 1
  }
  puts $stream "[[dict get $cell_of $name] getName] $register"
  puts "ECO: [[dict get $cell_of $name] getName] carries $register"
}
close $stream

# Connect the inputs
foreach {name function inputs clock} $eco_gates {
  set inst [dict get $cell_of $name]
  foreach {pin source} $inputs {
    lassign $source kind what port
    switch $kind {
      gate {
        set net [dict get $output_of $what]
      }
      tree {
        set best {}
        set best_distance {}
        lassign [center $inst] x y
        foreach candidate [dict get $trees $name $pin] {
          lassign [net_center $candidate] cx cy
          set distance [expr {abs($cx - $x) + abs($cy - $y)}]
          if {$best_distance eq "" || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
          }
        }
        set net $best
      }
      default {
        set net [dict get $resolved $name $pin]
      }
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      dict set touched [$old getName] 1
      $iterm disconnect
    }
    $iterm connect $net
    dict set touched [$net getName] 1
  }
}

# Drive the changed register inputs
foreach {register pin gate} $eco_rewires {
  set iterm [[find_register $register] findITerm $pin]
  dict set touched [[$iterm getNet] getName] 1
  $iterm disconnect
  $iterm connect [dict get $output_of $gate]
}

# Read the change's constraints
# Each mode's file is the base's followed by the change's own lines, which name the patch's nets.
set ::sdc_file [design_path ECO_FUNC_SDC build/eco1/dgr_func.sdc]
set ::shift_sdc_file [design_path ECO_SHIFT_SDC build/eco1/dgr_shift.sdc]
read_constraints_again

# Budget the new paths
# Every endpoint that the patch drives must meet setup and hold before it is routed. Hold is met
# with spare delay cells in front of the endpoint, nearest first.
estimate_parasitics -placement
set hold_margin 10
set endpoints {}
foreach {name function inputs clock} $eco_gates {
  if {$function eq "flop"} {
    lappend endpoints $name [dict get $cell_of $name] D
  }
}
foreach {register pin gate} $eco_rewires {
  lappend endpoints $gate [find_register $register] $pin
}
proc endpoint_slacks {inst pin} {
  set pin_name [$inst getName]/$pin
  set setup {}
  set hold {}
  foreach scene $::scenes {
    set path [find_timing_paths -to [get_pins $pin_name] -path_delay max -scenes $scene]
    if {[llength $path]} {
      set slack [get_property [lindex $path 0] slack]
      if {$setup eq "" || $slack < $setup} { set setup $slack }
    }
    set path [find_timing_paths -to [get_pins $pin_name] -path_delay min -scenes $scene]
    if {[llength $path]} {
      set slack [get_property [lindex $path 0] slack]
      if {$hold eq "" || $slack < $hold} { set hold $slack }
    }
  }
  return [list $setup $hold]
}
set delay_count 0
foreach {name inst pin} $endpoints {
  for {set step 0} {$step < 4} {incr step} {
    lassign [endpoint_slacks $inst $pin] setup hold
    if {$hold eq "" || $hold >= $hold_margin} break
    lassign [take_spare delay [center $inst]] delay distance
    release_spare $delay
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    set delayed [odb::dbNet_create $block eco1_${name}_delay$step]
    [$delay findITerm A] disconnect
    dict set touched [[lindex [[$delay findITerm A] getInst] getName]] 1
    [$delay findITerm A] connect $net
    [$delay findITerm Y] connect $delayed
    $iterm disconnect
    $iterm connect $delayed
    dict set touched [$delayed getName] 1
    incr delay_count
    puts "ECO: hold [format %.1f $hold] ps at $name, [$delay getName] put in front"
    estimate_parasitics -placement
  }
  lassign [endpoint_slacks $inst $pin] setup hold
  puts [format "ECO: budget %-14s setup %s ps, hold %s ps" $name \
    [expr {$setup eq "" ? "untimed" : [format %.1f $setup]}] \
    [expr {$hold eq "" ? "untimed" : [format %.1f $hold]}]]
  if {$setup ne "" && $setup < 0} {
    error "ECO: $name misses setup before routing"
  }
}
puts "ECO: [expr {[llength $eco_gates] / 4}] gates on spares, $delay_count delay spares"

# Hold the spares again
foreach object $released {
  $object setDoNotTouch 1
}

# Route the changed nets
# Only the nets that gained or lost pins lose their wires, and the router routes those alone.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  dict set touched $name 1
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $layout_dir/7_eco1_drc.rpt -droute_end_iter 64 -verbose 1

# Compare the wires with the base
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne [wire_signature $net]} {
    lappend rerouted $name
  }
}
set unexpected {}
foreach name $rerouted {
  if {![dict exists $touched $name]} {
    lappend unexpected $name
  }
}
puts "ECO: [llength $rerouted] nets rerouted: [lsort $rerouted]"
# The router may shift a neighbour's wire to make way; such nets are listed for the record.
puts "ECO: [llength $unexpected] nets outside the patch moved by the router: [lsort $unexpected]"

# Save
save_stage 7_eco1
set fillers {}
foreach vt {L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_verilog -remove_cells $fillers $layout_dir/7_eco1.v
report_worst_slack -max
report_worst_slack -min
